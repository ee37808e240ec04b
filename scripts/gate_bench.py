#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

from layout_files import ReadError, read_lef
from scan_shift_sim import Netlist, write_cell_models

FAILURE_LINE = re.compile(r"BENCH FAIL|^ERROR|%Error|[Aa]ssertion failed")
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)")
BUILD_ERROR = re.compile(r"\berror\b", flags=re.I)
MODULE_LINE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", flags=re.M)


def read_design(path):
    design = json.loads(Path(path).read_text())
    bench = design.get("bench")
    if not bench:
        raise ReadError(f"{path}: no bench")
    clocks = design.get("clocks") or []
    if not clocks:
        raise ReadError(f"{path}: no clocks, so no bench period")
    return design, bench, clocks[0]["period_ns"]


# a run is picked by its +test name, and the first entry of that name is taken
def pick_runs(bench, names):
    runs = []
    # every run of the design file, a run with more plusargs named after them as well
    if names == ["all"]:
        for entry in bench.get("plusargs", []):
            words = entry.split()
            label = "-".join(word.lstrip("+").replace("test=", "") for word in words)
            runs.append((label, words))
        if not runs:
            raise ReadError("the bench has no runs")
        return runs
    for name in names:
        for entry in bench.get("plusargs", []):
            words = entry.split()
            if f"+test={name}" in words:
                runs.append((name, words))
                break
        else:
            raise ReadError(f"the bench has no run +test={name}")
    return runs


def supplied_modules(paths):
    modules = set()
    for path in paths:
        modules.update(MODULE_LINE.findall(Path(path).read_text()))
    return modules


def digest(path):
    return "sha256 " + hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def run_one(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


# a run that ends without the bench's verdict line never ran to its checks, so it is an error, not a failure
def judge(log, code):
    lines = Path(log).read_text(errors="replace").splitlines()
    first = next((line for line in lines if FAILURE_LINE.search(line)), None)
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    ran = any(BENCH_LINE.match(line) for line in printed)
    if code is None:
        return "ERROR", None
    if code == 0 and printed and printed[-1] == "BENCH PASS" and first is None:
        return "PASS", None
    if ran:
        return "FAIL", first or f"exit code {code} after {printed[-1]}"
    first = first or next((line for line in lines if BUILD_ERROR.search(line)), None)
    tail = printed[-1] if printed else "no output"
    return "ERROR", first or f"exit code {code} without a verdict, last line {tail}"


def write_reports(paths, header, lines):
    for path in paths:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(header + lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design JSON with the bench and its runs")
    parser.add_argument("--runs", nargs="+", required=True, help="test names of the bench's runs, or all")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models that the bench supplies")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty for the other models")
    parser.add_argument("--sim", required=True, help="simulator command, taking -f, --top, --seed and --timescale")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per run")
    parser.add_argument("--work", default="build/gate_bench")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass when a run fails in the bench and every run gave a verdict")
    parser.add_argument("--report", help="a copy of the report beside the one in the work folder")
    options = parser.parse_args()

    work = Path(options.work).absolute()
    reports = [work / "report.txt"] + ([Path(options.report)] if options.report else [])
    for report in reports:
        report.unlink(missing_ok=True)
    header = [f"netlist {options.netlist}"]
    try:
        design, bench, period_ns = read_design(options.design)
        inputs = [options.netlist, *options.models, *options.lef, *options.liberty, *bench["files"]]
        for path in inputs:
            if not Path(path).is_file():
                raise ReadError(f"missing input {path}")
        for path in bench.get("data", []):
            if not Path(path).exists():
                raise ReadError(f"missing bench data {path}")
        header = [f"netlist {options.netlist} {digest(options.netlist)}"]
        header += [f"bench {path} {digest(path)}" for path in bench["files"]]
        runs = pick_runs(bench, options.runs)

        netlist = Netlist(options.netlist)
        if netlist.top != design["top"]:
            raise ReadError(f"{options.netlist} holds {netlist.top}, not {design['top']}")
        work.mkdir(parents=True, exist_ok=True)

        # the bench's own models stand for their cells, so only the rest come from Liberty
        supplied = supplied_modules(options.models)
        kit_cells = {name: cell for name, cell in netlist.instances.items() if cell[0] not in supplied}
        masters = read_lef(options.lef)[0]
        unmodelled = sorted({cell[0] for cell in kit_cells.values()
                             if masters.get(cell[0], {}).get("class", "").startswith("BLOCK")})
        if unmodelled:
            raise ReadError(f"no model given for the macros {', '.join(unmodelled)}")
        cell_models = write_cell_models(SimpleNamespace(instances=kit_cells), masters, options.liberty,
                                        options.yosys, work)
        files = work / "files.f"
        files.write_text("\n".join(str(path) for path in
                                   [*cell_models, options.netlist, *options.models, *bench["files"]]) + "\n")
        print(f"{netlist.top}: {len(netlist.instances)} instances, "
              f"{len({cell[0] for cell in kit_cells.values()})} kit cells from Liberty, "
              f"{len(supplied)} models supplied")
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"gate_bench: ERROR: {error}")
        print("gate_bench: FAIL")
        write_reports(reports, header, [f"ERROR {error}"])
        return 1

    results = []
    for name, plusargs in runs:
        command = [*shlex.split(options.sim), "-f", str(files), "--top", bench["top"], "--seed", str(options.seed),
                   "--timescale", bench.get("timescale", "1ns/1ps"), *plusargs, f"+period_ns={period_ns}"]
        log = work / f"{name}.log"
        (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        try:
            code, seconds = run_one(command, log, options.timeout)
            verdict, line = judge(log, code)
            if code is None:
                line = f"timed out after {options.timeout} s"
        except OSError as error:
            verdict, line, seconds = "ERROR", f"cannot start {command[0]}: {error}", 0.0
        text = f"{verdict} {name} {seconds:.0f} s" + (f": {line}" if line else "")
        print(text, flush=True)
        results.append((verdict, text))

    verdicts = [verdict for verdict, _ in results]
    if options.expect_failure:
        passed = "FAIL" in verdicts and "ERROR" not in verdicts
        summary = "PASS, the bench fails as expected" if passed else "FAIL, the bench was expected to fail"
    else:
        passed = all(verdict == "PASS" for verdict in verdicts)
        summary = "PASS" if passed else "FAIL"
    write_reports(reports, header, [text for _, text in results])
    print(f"gate_bench: {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
