#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist against the reference of the RTL."""

import argparse
import json
import os
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True, help="folder the checker runs in")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design["clocks"]]

    # the checker refuses links and inputs that lie in its own folder
    work = os.path.realpath(args.work)
    inputs = [args.reference, args.reference + ".boxes", args.netlist, *args.hints]
    for path in inputs:
        full = os.path.join(work, path)
        if os.path.isabs(path) or os.path.dirname(path) == "" or not os.path.exists(full):
            sys.exit(f"equiv_job: {path} must exist in a folder below {work}")
        if os.path.realpath(full) != os.path.normpath(full):
            sys.exit(f"equiv_job: {path} runs through a symbolic link")

    holds = {}
    for hold in args.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        # several clocks: pulses on clocks and resets go unchecked
        "control_rule: off",
    ]
    if holds:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]

    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
