#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_classes import COMPILED_RULES  # noqa: E402

COLUMNS = ["cell", "master", "slack_ps", "start", "start_clock", "end", "end_clock", "found_by"]
RESETS = {"rst_core_n", "rst_rxa_n", "rst_rxb_n", "rst_cfg_n"}
UNTIMED = "no constrained path in func"


class InputError(Exception):
    pass


def classify(row):
    crossing = row["start_clock"] and row["end_clock"] and row["start_clock"] != row["end_clock"]
    for name, start, end in COMPILED_RULES:
        if start is None:
            if crossing or row["start"] in RESETS:
                return name
        elif start.match(row["start"]) and end.match(row["end"]):
            return name
    raise InputError(f"no class for {row['start']} to {row['end']}")


def read_report(path, cells_expected):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["found_by"] not in ("endpoint", "through"):
            raise InputError(f"{path}:{number}: found_by '{row['found_by']}'")
        if row["slack_ps"] == "none":
            row["slack_ps"] = None
        else:
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{row['slack_ps']}' is not a number")
            if not row["start"] or not row["end"]:
                raise InputError(f"{path}:{number}: a timed row without start or end")
        rows.append(row)
    if cells_expected is not None and len(rows) != cells_expected:
        raise InputError(f"{path}: {len(rows)} rows for {cells_expected} cells")
    return rows


def run_timer(options):
    environment = dict(os.environ, SLVT_LEFS=" ".join(options.lef), SLVT_LIBS=" ".join(options.libs),
                       SLVT_DEF=options.def_file, SLVT_SDC=options.sdc, SLVT_SPEF=options.spef,
                       SLVT_SUFFIX=options.suffix, SLVT_REPORT=str(options.work / "slvt_paths.tsv"))
    script = Path(__file__).resolve().parent / "slvt_paths.tcl"
    log = options.work / "slvt_paths.log"
    with open(log, "w") as output:
        try:
            done = subprocess.run([options.openroad, "-exit", "-no_init", "-threads", str(options.threads), str(script)],
                                  stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise InputError(f"the timer ran past {options.timeout} s, see {log}")
    if done.returncode != 0:
        raise InputError(f"the timer ended with exit code {done.returncode}, see {log}")
    for line in reversed(log.read_text().splitlines()):
        if line.startswith("slvt_paths: "):
            return int(line.split()[1])
    raise InputError(f"{log}: no line with the cell count")


def main():
    parser = argparse.ArgumentParser(description="name the worst setup path through every SLVT cell")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--sdc")
    parser.add_argument("--spef")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--suffix", default="_SL")
    parser.add_argument("--report", help="read this table in place of running the timer")
    parser.add_argument("--rows", default="SLVT cells", help="what a row of the table is, for the printout")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", type=Path, default=Path("build/checks/slvt"))
    parser.add_argument("--json")
    options = parser.parse_args()

    try:
        if options.report:
            rows = read_report(options.report, None)
        else:
            for path in [options.def_file, options.sdc, options.spef, *options.lef, *options.libs]:
                if not path or not Path(path).is_file():
                    raise InputError(f"missing input {path}")
            options.work.mkdir(parents=True, exist_ok=True)
            cells = run_timer(options)
            rows = read_report(options.work / "slvt_paths.tsv", cells)
        classes = defaultdict(list)
        for row in rows:
            classes[UNTIMED if row["slack_ps"] is None else classify(row)].append(row)
    except (InputError, OSError) as error:
        print(f"slvt_paths: FAIL: {error}")
        return 1

    summary = []
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        timed = [row for row in members if row["slack_ps"] is not None]
        worst = min(timed, key=lambda row: row["slack_ps"]) if timed else None
        summary.append({"class": name, "cells": len(members),
                        "worst_slack_ps": worst["slack_ps"] if worst else None,
                        "worst_start": worst["start"] if worst else None,
                        "worst_end": worst["end"] if worst else None})
    print(f"{len(rows)} {options.rows}")
    print(f"{'class':32} {'rows':>6} {'worst ps':>9}  worst path")
    for entry in summary:
        slack = "" if entry["worst_slack_ps"] is None else f"{entry['worst_slack_ps']:+.1f}"
        path = "" if entry["worst_end"] is None else f"{entry['worst_start']} to {entry['worst_end']}"
        print(f"{entry['class']:32} {entry['cells']:6d} {slack:>9}  {path}")
    if options.json:
        Path(options.json).parent.mkdir(parents=True, exist_ok=True)
        Path(options.json).write_text(json.dumps({"cells": len(rows), "classes": summary}, indent=2) + "\n")
    print("slvt_paths: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
