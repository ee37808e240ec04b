#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

LIMIT_PS = 150.0

REASONS = {
    "lane_read": ("hold on the read address, setup from RAM data to the lane read register",
                  "setup of the read address subtract"),
    "lane_write": ("hold on the write address and data",
                   "setup of the write data"),
    "schedule": ("setup of the barrier cycle",
                 "setup from step_index to the RAM address"),
}


class ReportError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def read_report(path):
    report = {"corner": None, "clocks": {}, "sinks": [], "sides": {}}
    ended = False
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "corner" and len(fields) == 2:
            report["corner"] = fields[1]
        elif kind == "clock" and len(fields) == 4:
            report["clocks"][fields[1]] = number(fields[3], where)
        elif kind == "sink" and len(fields) == 5:
            report["sinks"].append({"group": fields[1], "pin": fields[2], "clock": fields[3],
                                    "arrival": number(fields[4], where)})
        elif kind == "side" and len(fields) == 5:
            report["sides"][(fields[1], fields[2])] = (number(fields[3], where), number(fields[4], where))
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise ReportError(f"{where}: unreadable line: {line}")
    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if not report["sinks"]:
        raise ReportError(f"{path}: no scheduled sinks")
    for sink in report["sinks"]:
        if sink["clock"] not in report["clocks"]:
            raise ReportError(f"{path}: {sink['pin']} is on {sink['clock']}, which has no registers")
        sink["offset"] = report["clocks"][sink["clock"]] - sink["arrival"]
    return report


def slack(value):
    return "none" if value is None else f"{value:.0f}"


def span(values):
    low, high = min(values), max(values)
    return f"{low:.0f}" if high - low < 5.0 else f"{low:.0f} to {high:.0f}"


def table(rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the table of scheduled clock offsets.")
    parser.add_argument("--slow", required=True, help="report of scripts/offset_table.tcl at SS")
    parser.add_argument("--fast", required=True, help="report of scripts/offset_table.tcl at FF")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        slow = read_report(arguments.slow)
        fast = read_report(arguments.fast)
    except (OSError, ReportError) as error:
        print(f"offset_table: {error}", file=sys.stderr)
        return 1
    if slow["corner"] != "ss" or fast["corner"] != "ff":
        print("offset_table: the reports must come from the ss and ff corners", file=sys.stderr)
        return 1
    fast_offsets = {sink["pin"]: sink["offset"] for sink in fast["sinks"]}

    groups = []
    for sink in slow["sinks"]:
        if sink["group"] not in groups:
            groups.append(sink["group"])
    missing = [group for group in groups if group not in REASONS]
    if missing:
        print(f"offset_table: no reason written for {', '.join(missing)}", file=sys.stderr)
        return 1

    problems = []
    summary = [["Group", "Sinks", "Offset at SS (ps)", "Buys", "Spends",
                "Capture setup SS", "Launch setup SS", "Capture hold FF", "Launch hold FF"]]
    details = []
    for group in groups:
        sinks = [sink for sink in slow["sinks"] if sink["group"] == group]
        offsets = [sink["offset"] for sink in sinks]
        for sink in sinks:
            if not 0.0 <= sink["offset"] <= LIMIT_PS:
                problems.append(f"{sink['pin']}: offset {sink['offset']:.0f} ps at SS, "
                                f"outside 0 to {LIMIT_PS:.0f} ps")
        capture_setup = slow["sides"].get((group, "capture"), (None, None))[0]
        launch_setup = slow["sides"].get((group, "launch"), (None, None))[0]
        capture_hold = fast["sides"].get((group, "capture"), (None, None))[1]
        launch_hold = fast["sides"].get((group, "launch"), (None, None))[1]
        buys, spends = REASONS[group]
        summary.append([f"``{group}``", str(len(sinks)), span(offsets), buys, spends,
                        slack(capture_setup), slack(launch_setup), slack(capture_hold), slack(launch_hold)])
        rows = [["Sink", "Clock", "Offset at SS (ps)", "Offset at FF (ps)"]]
        for sink in sorted(sinks, key=lambda sink: sink["pin"]):
            fast_offset = fast_offsets.get(sink["pin"])
            rows.append([f"``{sink['pin']}``", f"``{sink['clock']}``", f"{sink['offset']:.0f}",
                         "none" if fast_offset is None else f"{fast_offset:.0f}"])
        details.append((group, rows))

    lines = [
        "Scheduled clock offsets",
        "=======================",
        "",
        ".. This file is generated by scripts/offset_table.py from the routed layout.",
        "   Edit the generator or the layout, not this file.",
        "",
        "Three groups of memory clock pins are clocked ahead of the registers of their clock. "
        "An offset is the mean clock arrival at the clock's registers less the arrival at the "
        "memory pin, midway between early and late, so a positive offset is early. "
        f"Each offset must lie between 0 and {LIMIT_PS:.0f} ps. "
        "The capture side holds the paths that end at the memory inputs, "
        "and the launch side the paths that start at its outputs. "
        "Slacks are in ps, setup at SS and hold at FF, each corner timed alone with its "
        "extracted parasitics. A side without paths reads none.",
        "",
    ]
    lines += table(summary)
    for group, rows in details:
        title = f"Sinks of ``{group}``"
        lines += [title, "-" * len(title), ""]
        lines += table(rows)
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")

    for problem in problems:
        print(f"offset_table: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
