#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
WORST_COUNT = 5
SETUP_NEAR_PS = 10.0
HOLD_NEAR_PS = 3.0

RECORDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
           "reference", "register", "sdc", "sink", "slack", "width", "worst"}
CHECKS = {"max": {"setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}

# in a pattern, * stands for any run of characters without a dot or slash, ** for anything
RAMS = [
    ("lane buffer read", "group_*.lanes[*].buffer.ram.regfile/r*"),
    ("lane buffer write", "group_*.lanes[*].buffer.ram.regfile/w*"),
    ("schedule RAM", "barrier.banks[*].ram.ram/*"),
]

# RAM ports that a class reaches in the RTL, whether or not they lie on its worst rows
RAM_CLASSES = {
    "schedule read": ("schedule RAM", "schedule RAM inputs and host read-back"),
    "barrier loop": ("schedule RAM", "schedule RAM output"),
    "lane read": ("lane buffer read", "lane buffer read port"),
    "lane write": ("lane buffer write", "lane buffer write port"),
}

BOUNDED = "set_max_delay"

# first match wins: class, startpoint pattern, endpoint pattern
RULES = [
    ("scan", "**", "**/SI"),
    ("scan", "scan_in[*]", "**"),
    ("scan", "**", "scan_out[*]"),
    ("crossing bounds", BOUNDED, BOUNDED),
    ("west ports", "rxa_word[*]", "**"),
    ("west ports", "rxa_valid[*]", "**"),
    ("west ports", "rxb_word[*]", "**"),
    ("west ports", "rxb_valid[*]", "**"),
    ("east ports", "east_done[*]", "**"),
    ("east ports", "**", "east_data[*]"),
    ("east ports", "**", "east_valid[*]"),
    ("east ports", "**", "east_release"),
    ("north ports", "cfg_*", "**"),
    ("north ports", "dma_clr", "**"),
    ("north ports", "**", "cfg_*"),
    ("north ports", "**", "dma_*"),
    ("north ports", "**", "tx_*"),
    ("schedule read", "**", "barrier.banks[*].ram.ram/*"),
    ("barrier loop", "**", "barrier.*/*"),
    ("schedule read", "barrier.banks[*].ram.ram/rd_out[*]", "**"),
    ("lane read", "**", "group_*.lanes[*].buffer.ram.regfile/raddr_in[*]"),
    ("lane read", "**", "group_*.lanes[*].buffer.ram.regfile/ren_in"),
    ("lane read", "**", "group_*.lanes[*].reader.*/*"),
    ("lane read", "**", "group_*.lanes[*].reader.read_gate.gate/*"),
    ("lane read", "group_*.lanes[*].buffer.ram.regfile/rdata_out[*]", "**"),
    ("lane write", "**", "group_*.lanes[*].buffer.ram.regfile/w*"),
    ("lane write", "**", "group_*.lanes[*].receiver.*/*"),
    ("lane write", "**", "group_*.time_base.*/*"),
    ("lane write", "**", "group_*.time_base.*_sync.*/*"),
    ("lane write", "**", "group_*.train_sync.*/*"),
    ("lane write", "**", "group_*.train_acknowledge$*/*"),
    ("register file and port", "**", "register_file.*/*"),
    ("register file and port", "**", "register_port.*/*"),
    ("register file and port", "**", "register_port.*_sync.*/*"),
    ("latency FIFO", "**", "queue.*/*"),
    ("latency FIFO", "**", "queue.storage[*].*/*"),
    ("latency FIFO", "**", "queue.storage[*].gate.gate/*"),
    ("latency FIFO", "**", "queue.*_sync.*/*"),
    # the spare flop of release 1.4 that holds FIFO_STATUS bit 9
    ("latency FIFO", "**", "spare_north_port_flop_0/*"),
    ("steering crossbar", "**", "crossbar.slots[*].*/*"),
    ("steering crossbar", "**", "crossbar.slots[*].gate.gate/*"),
    ("control, time base and resets", "**", "time_base.*/*"),
    ("control, time base and resets", "**", "group_*.*/*"),
    ("control, time base and resets", "**", "group_*.*_sync.*/*"),
    # the latency held for each lane's delay write, from release 2.1
    ("control, time base and resets", "**", "group_*.lanes[*].held_latency*/*"),
    ("control, time base and resets", "**", "reset_*.*/*"),
]

CLASSES = list(dict.fromkeys(name for name, _, _ in RULES))


class InputError(Exception):
    pass


def compile_pattern(pattern):
    parts = re.split(r"(\*\*|\*)", pattern)
    text = "".join(".*" if part == "**" else "[^./]*" if part == "*" else re.escape(part)
                   for part in parts)
    return re.compile(text + r"\Z")


def matcher(pattern):
    if pattern == BOUNDED:
        return None
    return compile_pattern(pattern)


COMPILED_RULES = [(name, matcher(start), matcher(end)) for name, start, end in RULES]
COMPILED_RAMS = [(kind, compile_pattern(pattern)) for kind, pattern in RAMS]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if value != value or abs(value) == float("inf"):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def garbled(where, line, what=""):
    text = line.rstrip().replace("\t", " ")[:80]
    return InputError(f"{where}: cannot parse {what}'{text}'")


def read_bound(fields, bounds, where):
    position = 2
    sources = []
    targets = []
    while position < len(fields) - 1:
        option = fields[position]
        if option == "-ignore_clock_latency":
            position += 1
        elif option in ("-from", "-to") and position + 1 < len(fields) - 1:
            objects = fields[position + 1].split()
            (sources if option == "-from" else targets).extend(objects)
            position += 2
        else:
            raise InputError(f"{where}: set_max_delay option '{option}' is not read by this script")
    number(fields[-1], where)
    for name in sources + targets:
        if not name.startswith(("clocks:", "ports:")):
            raise InputError(f"{where}: set_max_delay on '{name}', only clocks and ports are read")
    source_clocks = [name[7:] for name in sources if name.startswith("clocks:")]
    source_ports = [name[6:] for name in sources if name.startswith("ports:")]
    target_clocks = [name[7:] for name in targets if name.startswith("clocks:")]
    if source_ports and not targets:
        bounds["ports"].update(source_ports)
    elif source_clocks and target_clocks and not source_ports and len(target_clocks) == len(targets):
        bounds["clocks"].update((source, target) for source in source_clocks for target in target_clocks)
    else:
        raise InputError(f"{where}: set_max_delay of a form this script does not read")


def read_table(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    clocks = {}
    rams = {}
    rows = []
    worst = {}
    bounds = {"clocks": set(), "ports": set()}
    ended = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise InputError(f"{where}: text after the end record")
            record = fields[0]
            if record not in RECORDS:
                raise garbled(where, line)
            if record == "end":
                ended = True
            elif record == "slack":
                if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]]:
                    raise garbled(where, line, "slack row ")
                if not fields[3].isdigit() or not fields[5] or not fields[6]:
                    raise garbled(where, line, "slack row ")
                rows.append({"side": fields[1], "check": fields[2], "slack": number(fields[4], where),
                             "end": fields[5], "start": fields[6]})
            elif record == "worst":
                if len(fields) != 3 or fields[1] not in CHECKS:
                    raise garbled(where, line, "worst row ")
                worst[fields[1]] = number(fields[2], where)
            elif record == "sink":
                if len(fields) != 4 or "/" not in fields[2]:
                    raise garbled(where, line, "sink row ")
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif record == "macro_pin":
                if len(fields) != 2 or "/" not in fields[1]:
                    raise garbled(where, line, "macro pin ")
                kinds = [kind for kind, pattern in COMPILED_RAMS if pattern.match(fields[1])]
                if len(kinds) != 1:
                    raise InputError(f"{where}: macro pin {fields[1]} is not a lane buffer or schedule RAM pin")
                rams[fields[1]] = kinds[0]
            elif record == "sdc" and len(fields) > 1 and fields[1] == BOUNDED:
                read_bound(fields, bounds, where)
    if not ended:
        raise InputError(f"{path}: no end record, the table is cut short")
    for side in CHECKS:
        values = [row["slack"] for row in rows if row["side"] == side]
        if not values or side not in worst:
            raise InputError(f"{path}: no {side} slack rows or no worst {side} record")
        if abs(min(values) - worst[side]) > 1e-6:
            raise InputError(f"{path}: worst {side} record {worst[side]} differs from the rows' {min(values)}")
    return {"clocks": clocks, "rams": rams, "rows": rows, "bounds": bounds, "worst": worst}


def clock_of(pin, clocks):
    if "/" not in pin:
        return None
    return clocks.get(pin.rsplit("/", 1)[0])


def classify(row, table, where):
    start_clock = clock_of(row["start"], table["clocks"])
    end_clock = clock_of(row["end"], table["clocks"])
    crossing = start_clock and end_clock and start_clock != end_clock
    if crossing and (start_clock, end_clock) not in table["bounds"]["clocks"]:
        raise InputError(f"{where}: {row['start']} ({start_clock}) to {row['end']} ({end_clock}) "
                         f"crosses clocks without a set_max_delay")
    for name, start, end in COMPILED_RULES:
        if start is None:
            if crossing or row["start"] in table["bounds"]["ports"]:
                return name
        elif start.match(row["start"]) and end.match(row["end"]):
            return name
    raise InputError(f"{where}: no class for {row['start']} to {row['end']}")


def ram_kinds(row, table, where):
    kinds = {table["rams"][pin] for pin in (row["start"], row["end"]) if pin in table["rams"]}
    allowed = RAM_CLASSES.get(row["class"], (None,))[0]
    if kinds - {allowed}:
        raise InputError(f"{where}: {row['start']} to {row['end']} touches a {', '.join(sorted(kinds))} "
                         f"pin, which its class '{row['class']}' does not reach")
    return kinds


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def literal(name):
    return f"``{name}``"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def margin(entry):
    if entry is None:
        return "none"
    text = picoseconds(entry["slack"])
    return text + " (estimate)" if entry["rams"] else text


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a sign-off timing folder by path class.")
    parser.add_argument("timing", type=Path, help="folder with MODE/CORNER/sta.tsv")
    arguments = parser.parse_args()

    sides = [("setup", "max", SETUP_CORNER), ("hold", "min", HOLD_CORNER)]
    worst_rows = {}
    summary = []
    classes = {name: {"margins": {}, "endpoints": set(), "ram_endpoints": set()} for name in CLASSES}
    try:
        for mode in MODES:
            for label, side, corner in sides:
                path = arguments.timing / mode / corner / "sta.tsv"
                table = read_table(path)
                picked = []
                for row in table["rows"]:
                    if row["side"] != side:
                        continue
                    where = f"{path}: {side} row"
                    row["class"] = classify(row, table, where)
                    row["rams"] = ram_kinds(row, table, where)
                    entry = classes[row["class"]]
                    entry["endpoints"].add(row["end"])
                    if row["rams"]:
                        entry["ram_endpoints"].add(row["end"])
                    best = entry["margins"].get((label, mode))
                    if best is None or row["slack"] < best["slack"]:
                        entry["margins"][(label, mode)] = row
                    picked.append(row)
                picked.sort(key=lambda row: row["slack"])
                worst_rows[(label, mode)] = picked[:WORST_COUNT]
                summary.append(f"{mode}/{corner}: {len(picked):,} {label} rows, "
                               f"worst {picoseconds(table['worst'][side])} ps")
    except InputError as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1

    print(f"Timing folder {arguments.timing}. Slacks in ps, setup at {SETUP_CORNER} and hold at "
          f"{HOLD_CORNER}. A slack marked estimate is on a path that starts or ends at a RAM pin, "
          f"so it rests on the RAMs' typical-only views.")
    print()
    for line in summary:
        print(f"| {line}")

    for label, side, corner in sides:
        for mode in MODES:
            print()
            print(f"Five worst {label} paths, {mode} at {corner}:")
            print()
            rows = [(margin(row), row["class"], literal(row["end"]), literal(row["start"]))
                    for row in worst_rows[(label, mode)]]
            print(simple_table(("Slack", "Class", "Endpoint", "Startpoint"), rows))

    print()
    print(f"Worst margin by class, setup at {SETUP_CORNER} and hold at {HOLD_CORNER}:")
    print()
    rows = []
    near = []
    for name in CLASSES:
        entry = classes[name]
        margins = [entry["margins"].get((label, mode)) for label, _, _ in sides for mode in MODES]
        if name in RAM_CLASSES:
            count = len(entry["ram_endpoints"])
            if count:
                ram = f"{RAM_CLASSES[name][1]}, on the worst row of {count:,} endpoint{'s' * (count > 1)}"
            else:
                ram = f"{RAM_CLASSES[name][1]}, on no endpoint's worst row"
        else:
            ram = "none"
        rows.append((name, *[margin(value) for value in margins], f"{len(entry['endpoints']):,}", ram))
        for (label, mode), row in entry["margins"].items():
            limit = SETUP_NEAR_PS if label == "setup" else HOLD_NEAR_PS
            if row["slack"] * 1000 < limit:
                near.append(f"{name} ({label}, {mode}, {picoseconds(row['slack'])} ps)")
    header = ("Class", *[f"{label.capitalize()} {mode}" for label, _, _ in sides for mode in MODES],
              "Endpoints", "RAM pins")
    print(simple_table(header, rows))
    print()
    if near:
        print(f"Within {SETUP_NEAR_PS:g} ps of failing setup or {HOLD_NEAR_PS:g} ps of failing hold: "
              + "; ".join(near) + ".")
    else:
        print(f"No class is within {SETUP_NEAR_PS:g} ps of failing setup or {HOLD_NEAR_PS:g} ps "
              f"of failing hold.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
