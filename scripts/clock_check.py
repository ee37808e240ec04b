#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

SINK_SCRIPT = Path(__file__).with_name("clock_sinks.tcl")

# scheduled groups, by master and clock pin
DEFAULT_GROUPS = [
    "lane_read=fakeregfile_128x64/rclk",
    "lane_write=fakeregfile_128x64/wclk",
    "schedule=fakeram7_256x32/clk",
]


class CheckError(Exception):
    pass


def parse_number(text, line_number, path):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{line_number}: '{text}' is not a number")
    if value != value or abs(value) == float("inf"):
        raise CheckError(f"{path}:{line_number}: '{text}' is not a finite arrival")
    return value


def read_report(path, spares=None):
    corner = None
    scale = None
    clocks = {}
    sinks = []
    tied = []
    ended = False
    with open(path) as report:
        for line_number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if ended:
                raise CheckError(f"{path}:{line_number}: text after the end line")
            kind = fields[0]
            if kind == "corner" and len(fields) == 2:
                corner = fields[1]
            elif kind == "time_unit" and len(fields) == 2:
                scale = parse_number(fields[1], line_number, path) / 1e-12
            elif kind == "virtual" and len(fields) == 2:
                pass
            elif kind == "clock" and len(fields) == 5:
                clocks[fields[1]] = {
                    "source": fields[2],
                    "period": parse_number(fields[3], line_number, path),
                    "edge": parse_number(fields[4], line_number, path),
                }
            elif kind == "sink" and len(fields) == 7 and fields[1] == "-" and spares \
                    and fields[2].startswith(spares):
                # a spare flop's clock is tied, so it has no arrival and is no sink of a tree
                tied.append(fields[2])
            elif kind == "sink" and len(fields) == 7:
                sinks.append({
                    "clocks": fields[1].split(","),
                    "pin": fields[2],
                    "master": fields[3],
                    "lib_pin": fields[4],
                    "late": parse_number(fields[5], line_number, path),
                    "early": parse_number(fields[6], line_number, path),
                    "line": line_number,
                })
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise CheckError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise CheckError(f"{path}: no end line, the report is cut short")
    if corner is None or scale is None:
        raise CheckError(f"{path}: corner or time unit missing")
    if not clocks:
        raise CheckError(f"{path}: no clock with a source")
    if not sinks:
        raise CheckError(f"{path}: no clock sinks")

    # latency in ps from the clock edge at its source port, late and midway between early and late
    for clock in clocks.values():
        clock["period"] *= scale
        clock["edge"] *= scale
    for sink in sinks:
        if sink["clocks"] == ["-"]:
            raise CheckError(f"{path}:{sink['line']}: {sink['pin']} has no clock")
        if len(sink["clocks"]) > 1:
            raise CheckError(f"{path}:{sink['line']}: {sink['pin']} has several clocks")
        name = sink["clocks"][0]
        if name not in clocks:
            raise CheckError(f"{path}:{sink['line']}: clock {name} has no clock line")
        sink["clock"] = name
        sink["latency"] = sink["late"] * scale - clocks[name]["edge"]
        sink["midway"] = (sink["late"] + sink["early"]) * scale / 2 - clocks[name]["edge"]
    return corner, clocks, sinks, tied


def parse_groups(texts):
    groups = {}
    for text in texts:
        name, _, target = text.partition("=")
        master, _, pin = target.partition("/")
        if not name or not master or not pin:
            raise CheckError(f"group '{text}' is not NAME=MASTER/PIN")
        groups.setdefault(name, set()).add((master, pin))
    return groups


def judge_corner(corner, clocks, sinks, groups, limits, judged):
    figures = {"clocks": {}, "groups": {}}
    misses = []
    group_of = {}
    for name, targets in groups.items():
        for target in targets:
            group_of[target] = name
    group_counts = {name: 0 for name in groups}

    for clock in sorted(clocks):
        members = [sink for sink in sinks if sink["clock"] == clock]
        if not members:
            misses.append(f"{corner} {clock}: no sinks")
            continue
        core = [sink for sink in members if (sink["master"], sink["lib_pin"]) not in group_of]
        if not core:
            misses.append(f"{corner} {clock}: no sinks outside the scheduled groups")
            continue
        latencies = [sink["latency"] for sink in members]
        core_midway = [sink["midway"] for sink in core]
        reference = sum(core_midway) / len(core_midway)
        latest = max(members, key=lambda sink: sink["latency"])
        skew = max(core_midway) - min(core_midway)
        figures["clocks"][clock] = {
            "sinks": len(members),
            "insertion_ps": round(max(latencies), 1),
            "latest_sink": latest["pin"],
            "core_sinks": len(core),
            "core_min_ps": round(min(core_midway), 1),
            "core_mean_ps": round(reference, 1),
            "core_max_ps": round(max(core_midway), 1),
            "core_skew_ps": round(skew, 1),
        }
        if judged:
            if max(latencies) >= limits.insertion:
                misses.append(f"{corner} {clock}: insertion {max(latencies):.1f} ps at "
                              f"{latest['pin']}, limit under {limits.insertion:g}")
            if skew > limits.skew:
                misses.append(f"{corner} {clock}: skew outside the scheduled groups "
                              f"{skew:.1f} ps, limit {limits.skew:g}")

        # an offset is how far a group sink runs ahead of the mean of the clock's other sinks
        for name in sorted(groups):
            grouped = [sink for sink in members
                       if group_of.get((sink["master"], sink["lib_pin"])) == name]
            if not grouped:
                continue
            group_counts[name] += len(grouped)
            offsets = [reference - sink["midway"] for sink in grouped]
            figures["groups"].setdefault(name, {})[clock] = {
                "sinks": len(grouped),
                "offset_min_ps": round(min(offsets), 1),
                "offset_max_ps": round(max(offsets), 1),
            }
            if judged:
                if max(offsets) > limits.offset:
                    misses.append(f"{corner} {name} on {clock}: offset {max(offsets):.1f} ps "
                                  f"early, limit {limits.offset:g}")
                if min(offsets) < -limits.late:
                    misses.append(f"{corner} {name} on {clock}: a sink runs "
                                  f"{-min(offsets):.1f} ps late, every offset must be early")

    for name, count in group_counts.items():
        if count == 0:
            misses.append(f"{corner} {name}: no sink matches {sorted(groups[name])}")
    return figures, misses


def run_timer(corner, libs, spef, options, work):
    report = work / f"clock_sinks_{corner}.txt"
    log = work / f"clock_sinks_{corner}.log"
    if report.exists():
        report.unlink()
    environment = dict(os.environ)
    environment.update({
        "CLOCK_LEFS": " ".join(options.lef),
        "CLOCK_LIBS": " ".join(libs),
        "CLOCK_DEF": options.def_file,
        "CLOCK_SDC": options.sdc,
        "CLOCK_SPEF": spef,
        "CLOCK_CORNER": corner,
        "CLOCK_REPORT": str(report),
    })
    command = [options.openroad, "-no_init", "-threads", str(options.threads), "-exit", str(SINK_SCRIPT)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: timer timed out after {options.timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{corner}: cannot start {options.openroad}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{corner}: timer exited {result.returncode}, see {log}")
    if not report.exists():
        raise CheckError(f"{corner}: timer wrote no report, see {log}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--sdc")
    parser.add_argument("--spef")
    parser.add_argument("--spef-ff", help="parasitics for FF, if not those of --spef")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--libs-ss", nargs="+", default=[])
    parser.add_argument("--libs-ff", nargs="+", default=[])
    parser.add_argument("--report", action="append", default=[],
                        help="CORNER=FILE, judge a report from clock_sinks.tcl instead of running it")
    parser.add_argument("--judge", default="SS", help="corner whose figures are held to the limits")
    parser.add_argument("--group", action="append", default=None)
    parser.add_argument("--no-groups", action="store_true")
    parser.add_argument("--insertion", type=float, default=350.0)
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--offset", type=float, default=150.0)
    parser.add_argument("--late", type=float, default=0.0)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default="build/checks/clock")
    parser.add_argument("--spares", help="name prefix of spare flops, whose clock pins are tied")
    parser.add_argument("--json")
    options = parser.parse_args()

    try:
        groups = parse_groups([] if options.no_groups else (options.group or DEFAULT_GROUPS))
        reports = {}
        for text in options.report:
            corner, _, path = text.partition("=")
            if not corner or not path:
                raise CheckError(f"report '{text}' is not CORNER=FILE")
            reports[corner] = Path(path)
        if not reports:
            for name in ("def_file", "sdc", "spef"):
                if not getattr(options, name):
                    raise CheckError(f"--{name.replace('_file', '')} is needed to run the timer")
            if not options.lef or not options.libs_ss:
                raise CheckError("--lef and --libs-ss are needed to run the timer")
            spef_ff = options.spef_ff or options.spef
            for path in [options.def_file, options.sdc, options.spef, spef_ff,
                         *options.lef, *options.libs_ss, *options.libs_ff]:
                if not Path(path).is_file():
                    raise CheckError(f"missing input {path}")
            work = Path(options.work)
            work.mkdir(parents=True, exist_ok=True)
            corners = [("SS", options.libs_ss, options.spef)]
            if options.libs_ff:
                corners.append(("FF", options.libs_ff, spef_ff))
            for corner, libs, spef in corners:
                reports[corner] = run_timer(corner, libs, spef, options, work)
        if options.judge not in reports:
            raise CheckError(f"no report for the judged corner {options.judge}")

        figures = {"limits": {"insertion_under_ps": options.insertion,
                              "core_skew_ps": options.skew,
                              "offset_early_ps": options.offset},
                   "corners": {}}
        misses = []
        for corner, path in reports.items():
            if not path.is_file():
                raise CheckError(f"missing report {path}")
            name, clocks, sinks, tied = read_report(path, options.spares)
            if name != corner:
                raise CheckError(f"{path} is for corner {name}, not {corner}")
            corner_figures, corner_misses = judge_corner(
                corner, clocks, sinks, groups, options, corner == options.judge)
            corner_figures["tied_spares"] = len(tied)
            figures["corners"][corner] = corner_figures
            misses += corner_misses
    except (CheckError, OSError) as error:
        print(f"clock_check: FAIL: {error}")
        return 1

    for corner, corner_figures in figures["corners"].items():
        if corner_figures["tied_spares"]:
            print(f"{corner}: {corner_figures['tied_spares']} spare flops with tied clocks left out")
        for clock, values in corner_figures["clocks"].items():
            print(f"{corner} {clock}: {values['sinks']} sinks, insertion {values['insertion_ps']} ps, "
                  f"skew {values['core_skew_ps']} ps over {values['core_sinks']}")
        for group, by_clock in corner_figures["groups"].items():
            for clock, values in by_clock.items():
                print(f"{corner} {group} on {clock}: {values['sinks']} sinks, early by "
                      f"{values['offset_min_ps']} to {values['offset_max_ps']} ps")
    figures["misses"] = misses
    figures["pass"] = not misses
    if options.json:
        Path(options.json).parent.mkdir(parents=True, exist_ok=True)
        Path(options.json).write_text(json.dumps(figures, indent=2) + "\n")
    for miss in misses:
        print(f"clock_check: MISS: {miss}")
    print("clock_check: " + ("PASS" if not misses else "FAIL"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
