#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

LIMIT_PS = 150.0
SIDES = ("capture", "launch")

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
    report = {"corner": None, "database": None, "parasitics": None, "clocks": {}, "sinks": [],
              "slacks": {}, "sides": {}}
    ended = False
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("corner", "database", "parasitics") and len(fields) == 2:
            report[kind] = fields[1]
        elif kind == "clock" and len(fields) == 4:
            report["clocks"][fields[1]] = number(fields[3], where)
        elif kind == "sink" and len(fields) == 5:
            report["sinks"].append({"group": fields[1], "pin": fields[2], "clock": fields[3],
                                    "arrival": number(fields[4], where)})
        elif kind == "slack" and len(fields) == 5 and fields[2] in SIDES:
            if (fields[1], fields[2]) in report["slacks"]:
                raise ReportError(f"{where}: second {fields[2]} slack line for {fields[1]}")
            report["slacks"][(fields[1], fields[2])] = (number(fields[3], where), number(fields[4], where))
        elif kind == "side" and len(fields) == 5 and fields[2] in SIDES:
            report["sides"][(fields[1], fields[2])] = (number(fields[3], where), number(fields[4], where))
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise ReportError(f"{where}: unreadable line: {line}")
    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    for kind in ("corner", "database", "parasitics"):
        if report[kind] is None:
            raise ReportError(f"{path}: no {kind} line")
    if not report["sinks"]:
        raise ReportError(f"{path}: no scheduled sinks")

    pins = {sink["pin"] for sink in report["sinks"]}
    for pin, side in report["slacks"]:
        if pin not in pins:
            raise ReportError(f"{path}: {side} slack line for {pin}, which is not a sink")
    for sink in report["sinks"]:
        if sink["clock"] not in report["clocks"]:
            raise ReportError(f"{path}: {sink['pin']} is on {sink['clock']}, which has no registers")
        sink["offset"] = report["clocks"][sink["clock"]] - sink["arrival"]
        for side in SIDES:
            if (sink["pin"], side) not in report["slacks"]:
                raise ReportError(f"{path}: no {side} slack line for {sink['pin']}")

    # the group line must repeat the worst of its sinks, setup and hold alike
    for group in {sink["group"] for sink in report["sinks"]}:
        for side in SIDES:
            if (group, side) not in report["sides"]:
                raise ReportError(f"{path}: no {side} side line for {group}")
            for column, check in enumerate(("setup", "hold")):
                values = [report["slacks"][(sink["pin"], side)][column]
                          for sink in report["sinks"] if sink["group"] == group]
                values = [value for value in values if value is not None]
                lowest = min(values) if values else None
                stated = report["sides"][(group, side)][column]
                if slack(stated, 1) != slack(lowest, 1):
                    raise ReportError(f"{path}: {group} {side} {check} slack reads {slack(stated, 1)}, "
                                      f"the worst of its sinks is {slack(lowest, 1)}")
    return report


def slack(value, digits=0):
    return "none" if value is None else f"{value:.{digits}f}"


def span(values):
    low, high = min(values), max(values)
    return f"{low:.0f}" if high - low < 5.0 else f"{low:.0f} to {high:.0f}"


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def read_layout(title, slow_path, fast_path):
    slow = read_report(slow_path)
    fast = read_report(fast_path)
    if slow["corner"] != "ss" or fast["corner"] != "ff":
        raise ReportError(f"{title}: the reports must come from the ss and ff corners")
    if slow["database"] != fast["database"]:
        raise ReportError(f"{title}: the SS report times {slow['database']}, the FF report {fast['database']}")
    if sorted(sink["pin"] for sink in slow["sinks"]) != sorted(sink["pin"] for sink in fast["sinks"]):
        raise ReportError(f"{title}: the SS and FF reports list different sinks")
    return slow, fast


def layout_section(title, slow, fast, problems):
    groups = []
    for sink in slow["sinks"]:
        if sink["group"] not in groups:
            groups.append(sink["group"])
    missing = [group for group in groups if group not in REASONS]
    if missing:
        raise ReportError(f"{title}: no reason written for {', '.join(missing)}")
    fast_offsets = {sink["pin"]: sink["offset"] for sink in fast["sinks"]}

    summary = [["Group", "Sinks", "Offset at SS (ps)", "Buys", "Spends",
                "Capture setup SS", "Launch setup SS", "Capture hold FF", "Launch hold FF"]]
    details = []
    for group in groups:
        sinks = [sink for sink in slow["sinks"] if sink["group"] == group]
        for sink in sinks:
            if not 0.0 <= sink["offset"] <= LIMIT_PS:
                problems.append(f"{title}: {sink['pin']}: offset {sink['offset']:.0f} ps at SS, "
                                f"outside 0 to {LIMIT_PS:.0f} ps")
        buys, spends = REASONS[group]
        summary.append([f"``{group}``", str(len(sinks)), span([sink["offset"] for sink in sinks]), buys, spends,
                        slack(slow["sides"][(group, "capture")][0]), slack(slow["sides"][(group, "launch")][0]),
                        slack(fast["sides"][(group, "capture")][1]), slack(fast["sides"][(group, "launch")][1])])
        rows = [["Sink", "Clock", "Offset at SS (ps)", "Offset at FF (ps)",
                 "Capture setup SS", "Launch setup SS", "Capture hold FF", "Launch hold FF"]]
        for sink in sorted(sinks, key=lambda sink: sink["pin"]):
            pin = sink["pin"]
            rows.append([f"``{pin}``", f"``{sink['clock']}``", f"{sink['offset']:.0f}", f"{fast_offsets[pin]:.0f}",
                         slack(slow["slacks"][(pin, "capture")][0]), slack(slow["slacks"][(pin, "launch")][0]),
                         slack(fast["slacks"][(pin, "capture")][1]), slack(fast["slacks"][(pin, "launch")][1])])
        details.append((group, rows))

    lines = heading(title, "-")
    lines += [f"Timed on ``{slow['database']}`` with the parasitics in ``{slow['parasitics']}`` at SS "
              f"and ``{fast['parasitics']}`` at FF.", ""]
    lines += table(summary)
    for group, rows in details:
        lines += heading(f"Sinks of ``{group}``", "~")
        lines += table(rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the table of scheduled clock offsets.")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("TITLE", "SLOW", "FAST"),
                        help="section title and the reports of scripts/offset_table.tcl at SS and FF; repeatable")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    titles = [title for title, _, _ in arguments.layout]
    if len(set(titles)) != len(titles):
        print("offset_table: two layouts share a title", file=sys.stderr)
        return 1

    lines = [
        "Scheduled clock offsets",
        "=======================",
        "",
        ".. This file is generated by scripts/offset_table.py (make offsets) from the routed layouts.",
        "   Edit the generator or the layouts, not this file.",
        "",
        "Three groups of memory clock pins are clocked ahead of the registers of their clock. "
        "An offset is the mean clock arrival at the clock's registers less the arrival at the "
        "memory pin, midway between early and late, so a positive offset is early. "
        f"Each offset must lie between 0 and {LIMIT_PS:.0f} ps.",
        "",
        "The capture side of a sink holds the paths that end at its memory's inputs clocked by that pin, "
        "and the launch side the paths that start at the outputs it clocks. "
        "Slacks are in ps, setup at SS and hold at FF, each corner timed alone with its "
        "extracted parasitics. A side without paths reads none. "
        "A group's slack is the worst of its sinks. "
        "The memories have typical timing views only, so the offsets and slacks are estimates.",
        "",
    ]
    problems = []
    try:
        for title, slow_path, fast_path in arguments.layout:
            slow, fast = read_layout(title, slow_path, fast_path)
            lines += layout_section(title, slow, fast, problems)
    except (OSError, ReportError) as error:
        print(f"offset_table: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")

    for problem in problems:
        print(f"offset_table: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
