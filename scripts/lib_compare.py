#!/usr/bin/env python3
"""usage: lib_compare.py old.lib new.lib [--json OUT] [--fail-over PS]"""
import argparse
import bisect
import gzip
import json
import math
import re
import sys
from pathlib import Path

GROUPS = (
    ("west lanes", ("rxa_", "rxb_")),
    ("east array", ("east_",)),
    ("register port and DMA", ("cfg_", "dma_")),
    ("transmit", ("tx_",)),
    ("scan", ("scan_",)),
    ("resets", ("rst_",)),
    ("clocks", ("clk_",)),
)
OTHER_GROUP = "other"

KINDS = ("setup", "hold", "output max", "output min")
CONSTRAINT_KINDS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
EDGE_TYPES = ("rising_edge", "falling_edge")
UNRELATED_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
TABLE_KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")

PICOSECONDS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
FEMTOFARADS = {"pf": 1e3, "ff": 1.0}

TOKEN = re.compile(r"""
    (?P<skip>[ \t\r\f]+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[{}();:,])
  | (?P<word>(?!/\*)[^\s{}();:,"\\]+)
""", re.S | re.X)


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    def title(self):
        return f"{self.kind}({', '.join(self.names)})"

    def attribute(self, name, default=None):
        return self.simple[name][0] if name in self.simple else default

    def complexes(self, name):
        return [arguments for attribute, arguments, _ in self.complex if attribute == name]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.line_starts = [found.end() for found in re.finditer("\n", text)]
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup != "skip":
                self.tokens.append((match.lastgroup, match.group(), match.start()))
        if position != len(text):
            raise self.error(position, f"cannot read '{text[position:position + 20].splitlines()[0]}', "
                                       f"an unclosed string or comment")
        self.index = 0

    def error(self, position, message):
        return InputError(f"{self.path}:{self.line(position)}: {message}")

    def line(self, position):
        return bisect.bisect_right(self.line_starts, position) + 1

    def peek(self, newlines=False):
        while self.index < len(self.tokens):
            token = self.tokens[self.index]
            if newlines or token[0] != "newline":
                return token
            self.index += 1
        return None

    def take(self, newlines=False):
        token = self.peek(newlines)
        if token is not None:
            self.index += 1
        return token

    def end_position(self):
        return max(len(self.text) - 1, 0)

    def text_of(self, token):
        kind, value, _ = token
        if kind == "string":
            return value[1:-1].replace("\\\r\n", "").replace("\\\n", "")
        return value

    def parse(self):
        top = Group("file", [], 1)
        self.statements(top, None)
        return top

    def statements(self, group, opening):
        while True:
            token = self.take()
            if token is None:
                if opening is not None:
                    raise self.error(self.end_position(),
                                     f"file ends inside {group.title()} opened at line {group.line}")
                return
            kind, value, position = token
            if kind == "mark" and value == "}":
                if opening is None:
                    raise self.error(position, "'}' without a group to close")
                return
            if kind == "mark" and value == ";":
                continue
            if kind not in ("word", "string"):
                raise self.error(position, f"unexpected '{value}'")
            self.statement(group, self.text_of(token), position)

    def statement(self, group, name, position):
        token = self.take()
        if token is None:
            raise self.error(self.end_position(), f"file ends after '{name}'")
        kind, value, where = token
        if kind == "mark" and value == ":":
            words = []
            while True:
                token = self.peek(newlines=True)
                if token is None or token[0] == "newline" or token[1] in (";", "}"):
                    break
                if token[0] == "mark":
                    raise self.error(token[2], f"unexpected '{token[1]}' in attribute {name}")
                words.append(self.text_of(self.take(newlines=True)))
            if token is not None and token[1] == ";":
                self.take(newlines=True)
            if not words:
                raise self.error(where, f"attribute {name} has no value")
            group.simple[name] = (" ".join(words), self.line(position))
            return
        if not (kind == "mark" and value == "("):
            raise self.error(where, f"'{name}' is followed by '{value}', not ':' or '('")

        arguments = []
        while True:
            token = self.take()
            if token is None:
                raise self.error(self.end_position(), f"file ends inside the arguments of {name}")
            if token[1] == ")" and token[0] == "mark":
                break
            if token[0] == "mark" and token[1] != ",":
                raise self.error(token[2], f"unexpected '{token[1]}' in the arguments of {name}")
            if token[0] != "mark":
                arguments.append(self.text_of(token))

        token = self.peek()
        if token is not None and token[:2] == ("mark", "{"):
            self.take()
            child = Group(name, arguments, self.line(position))
            self.statements(child, position)
            group.groups.append(child)
            return
        if token is not None and token[:2] == ("mark", ";"):
            self.take()
        group.complex.append((name, arguments, self.line(position)))


def read_text(path):
    data = Path(path).read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise InputError(f"{where}: '{text[:40]}' is not a list of numbers")


def unit_scale(text, units, what, where):
    found = re.fullmatch(r"\s*([0-9]+(?:\.[0-9]*)?)\s*([A-Za-z]+)\s*", text or "")
    if not found or found.group(2).lower() not in units:
        raise InputError(f"{where}: cannot read the {what} '{text}'")
    return float(found.group(1)) * units[found.group(2).lower()]


def bits(name):
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    first, last = int(found.group(2)), int(found.group(3))
    step = -1 if first > last else 1
    return [f"{found.group(1)}[{index}]" for index in range(first, last + step, step)]


def group_of(port):
    for title, prefixes in GROUPS:
        if port.startswith(prefixes):
            return title
    return OTHER_GROUP


class View:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        top = Parser(text, path).parse()
        if top.simple or top.complex or [group.kind for group in top.groups] != ["library"]:
            raise InputError(f"{path}: expected exactly one library group and nothing beside it")
        library = top.groups[0]
        self.library = library.names[0] if library.names else ""
        where = f"{path}:{library.line}"

        if "time_unit" not in library.simple:
            raise InputError(f"{where}: library {self.library} has no time_unit")
        self.time_unit = library.attribute("time_unit")
        self.time_scale = unit_scale(self.time_unit, PICOSECONDS, "time_unit", where)
        load_units = library.complexes("capacitive_load_unit")
        if len(load_units) != 1 or len(load_units[0]) != 2:
            raise InputError(f"{where}: library {self.library} needs one capacitive_load_unit")
        self.load_unit = "".join(load_units[0])
        self.load_scale = unit_scale(self.load_unit, FEMTOFARADS, "capacitive_load_unit", where)

        self.templates = {}
        for template in library.groups:
            if template.kind == "lu_table_template":
                if len(template.names) != 1:
                    raise InputError(f"{path}:{template.line}: {template.title()} needs one name")
                self.templates[template.names[0]] = template

        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise InputError(f"{where}: library {self.library} has {len(cells)} cells, expected one")
        cell = cells[0]
        self.cell = cell.names[0] if cell.names else ""
        self.ports = {}
        self.arcs = []
        for child in cell.groups:
            if child.kind == "pin":
                self.read_pin(child, None)
            elif child.kind == "bus":
                members = [group for group in child.groups if group.kind == "pin"]
                if not members:
                    raise InputError(f"{path}:{child.line}: {child.title()} has no pins")
                if any(group.kind == "timing" for group in child.groups):
                    raise InputError(f"{path}:{child.line}: timing directly in {child.title()} is not read, "
                                     f"only timing in its pins")
                for member in members:
                    self.read_pin(member, child)
        if not self.ports:
            raise InputError(f"{path}:{cell.line}: cell {self.cell} has no pins")

    def read_pin(self, pin, bus):
        where = f"{self.path}:{pin.line}"
        direction = pin.attribute("direction", bus.attribute("direction") if bus else None)
        if direction not in ("input", "output", "inout", "internal"):
            raise InputError(f"{where}: {pin.title()} has direction {direction}")
        capacitances = []
        for name in ("rise_capacitance_range", "fall_capacitance_range"):
            for arguments in pin.complexes(name):
                capacitances += numbers(",".join(arguments), where)
        if not capacitances:
            for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
                if name in pin.simple:
                    capacitances += numbers(pin.attribute(name), where)
        if direction in ("input", "inout") and not capacitances:
            raise InputError(f"{where}: input {pin.title()} has no capacitance")
        capacitances = [value * self.load_scale for value in capacitances]

        names = [port for name in pin.names for port in bits(name)]
        if not names:
            raise InputError(f"{where}: pin group without a name")
        for name in names:
            if name in self.ports:
                raise InputError(f"{where}: second pin {name}")
            self.ports[name] = {"direction": direction, "capacitance": capacitances}

        for timing in pin.groups:
            if timing.kind == "timing":
                for name in names:
                    self.read_timing(timing, name, direction)

    def read_timing(self, timing, port, direction):
        where = f"{self.path}:{timing.line}"
        timing_type = timing.attribute("timing_type", "combinational")
        related = timing.attribute("related_pin", "").split()
        if not related and timing_type not in UNRELATED_TYPES:
            raise InputError(f"{where}: {timing_type} timing of {port} has no related_pin")
        tables = {}
        for table in timing.groups:
            if table.kind in TABLE_KINDS:
                tables[table.kind] = self.read_table(table, port)
        if timing_type in CONSTRAINT_KINDS and not ("rise_constraint" in tables or "fall_constraint" in tables):
            raise InputError(f"{where}: {timing_type} timing of {port} has no constraint table")
        if timing_type in EDGE_TYPES and direction != "input" and not ("cell_rise" in tables or "cell_fall" in tables):
            raise InputError(f"{where}: {timing_type} timing of {port} has no cell_rise or cell_fall table")
        # the timing model writer puts early delays in a second group, marked by its sdf_cond
        early = "sdf_cond" in timing.simple
        for clock in related or [""]:
            self.arcs.append({"port": port, "related": clock, "type": timing_type, "early": early,
                              "tables": tables})

    def read_table(self, table, port):
        where = f"{self.path}:{table.line}"
        template_name = table.names[0] if table.names else ""
        sizes = []
        if template_name != "scalar":
            if template_name not in self.templates:
                raise InputError(f"{where}: {table.kind} of {port} uses template '{template_name}', "
                                 f"which the library does not define")
            template = self.templates[template_name]
            variables = [name for name in ("variable_1", "variable_2", "variable_3") if name in template.simple]
            for number, _ in enumerate(variables, 1):
                index = table.complexes(f"index_{number}") or template.complexes(f"index_{number}")
                if not index:
                    raise InputError(f"{where}: {table.kind} of {port} has no index_{number}")
                sizes.append(len(numbers(",".join(index[0]), where)))
                if not sizes[-1]:
                    raise InputError(f"{where}: {table.kind} of {port} has an empty index_{number}")
        rows = table.complexes("values")
        if len(rows) != 1:
            raise InputError(f"{where}: {table.kind} of {port} has {len(rows)} values attributes")
        rows = [numbers(row, where) for row in rows[0]]
        if not sizes:
            expected_rows, expected_columns = 1, 1
        else:
            expected_rows, expected_columns = math.prod(sizes[:-1]), sizes[-1]
        if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
            raise InputError(f"{where}: {table.kind} of {port} is not {expected_rows} x {expected_columns} values")
        return [value * self.time_scale for row in rows for value in row]


def figures(view):
    early_arcs = {(arc["port"], arc["related"], arc["type"]) for arc in view.arcs if arc["early"]}
    worst = {}

    def keep(key, value, port, larger):
        if key not in worst or (value > worst[key][0] if larger else value < worst[key][0]):
            worst[key] = (value, port)

    for arc in view.arcs:
        port = arc["port"]
        group = group_of(port)
        tables = arc["tables"]
        if arc["type"] in CONSTRAINT_KINDS:
            values = tables.get("rise_constraint", []) + tables.get("fall_constraint", [])
            keep((group, CONSTRAINT_KINDS[arc["type"]], arc["related"]), max(values), port, True)
        elif arc["type"] in EDGE_TYPES and view.ports[port]["direction"] != "input":
            values = tables.get("cell_rise", []) + tables.get("cell_fall", [])
            if not arc["early"]:
                keep((group, "output max", arc["related"]), max(values), port, True)
            if arc["early"] or (port, arc["related"], arc["type"]) not in early_arcs:
                keep((group, "output min", arc["related"]), min(values), port, False)
    return worst


def capacitance_ranges(view):
    ranges = {}
    for name, port in view.ports.items():
        if port["direction"] in ("input", "inout"):
            low, high = ranges.get(group_of(name), (math.inf, -math.inf))
            ranges[group_of(name)] = (min(low, *port["capacitance"]), max(high, *port["capacitance"]))
    return ranges


def compress(names):
    singles = []
    buses = {}
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            singles.append(name)
    for base, indices in buses.items():
        indices.sort(reverse=True)
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            singles.append(f"{base}[{start}:{previous}]" if start != previous else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return sorted(singles)


def differences(old, new):
    lines = []
    for names, side in ((set(old.ports) - set(new.ports), "old"), (set(new.ports) - set(old.ports), "new")):
        for name in compress(names):
            lines.append(f"port {name} only in the {side} view")
    common = set(old.ports) & set(new.ports)
    changed = [name for name in common if old.ports[name]["direction"] != new.ports[name]["direction"]]
    for name in sorted(changed):
        lines.append(f"port {name} is {old.ports[name]['direction']} in the old view, "
                     f"{new.ports[name]['direction']} in the new one")

    def arc_keys(view):
        return {(arc["port"], arc["related"], arc["type"], arc["early"]) for arc in view.arcs if arc["port"] in common}

    old_arcs, new_arcs = arc_keys(old), arc_keys(new)
    for keys, side in ((old_arcs - new_arcs, "old"), (new_arcs - old_arcs, "new")):
        ports = {}
        for port, related, timing_type, early in keys:
            ports.setdefault((timing_type + (" early" if early else ""), related), []).append(port)
        for (timing_type, related), names in sorted(ports.items()):
            source = f" from {related}" if related else ""
            for name in compress(names):
                lines.append(f"{timing_type} arc{source} to {name} only in the {side} view")
    return lines


def worse_by(kind, change):
    return -change if kind == "output min" else change


def compare(old, new, fail_over):
    old_figures, new_figures = figures(old), figures(new)
    order = [title for title, _ in GROUPS] + [OTHER_GROUP]
    rows = []
    for key in sorted(set(old_figures) | set(new_figures),
                      key=lambda key: (order.index(key[0]), KINDS.index(key[1]), key[2])):
        group, kind, clock = key
        before = old_figures.get(key, (None, None))
        after = new_figures.get(key, (None, None))
        change = round(after[0] - before[0], 6) if before[0] is not None and after[0] is not None else None
        over = fail_over is not None and change is not None and worse_by(kind, change) > fail_over
        rows.append({"group": group, "kind": kind, "clock": clock, "old_ps": before[0], "new_ps": after[0],
                     "change_ps": change, "old_port": before[1], "new_port": after[1], "over": over})

    old_ranges, new_ranges = capacitance_ranges(old), capacitance_ranges(new)
    capacitances = []
    for group in order:
        if group in old_ranges or group in new_ranges:
            capacitances.append({"group": group, "old_ff": old_ranges.get(group), "new_ff": new_ranges.get(group)})
    return rows, capacitances, differences(old, new)


def picoseconds(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def femtofarads(span):
    return "-" if span is None else f"{span[0]:.3f} to {span[1]:.3f}"


def describe(view):
    ungrouped = sorted(name for name in view.ports if group_of(name) == OTHER_GROUP)
    line = (f"{view.path}: library {view.library}, cell {view.cell}, time unit {view.time_unit}, "
            f"{len(view.ports)} ports, {len(view.arcs)} arcs")
    return [line] + [f"port {name} is in no port group" for name in compress(ungrouped)]


def main():
    parser = argparse.ArgumentParser(description="compare the port timing of two Liberty views of one block")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--json", metavar="OUT")
    parser.add_argument("--fail-over", metavar="PS", type=float,
                        help="exit 1 when a worst figure got worse by more than PS picoseconds")
    options = parser.parse_args()

    try:
        old = View(options.old)
        new = View(options.new)
    except (InputError, OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        print(f"lib_compare: ERROR: {error}")
        return 2

    rows, capacitances, difference_lines = compare(old, new, options.fail_over)

    for line in describe(old) + describe(new):
        print(line)
    print()
    header = ("group", "kind", "clock", "old ps", "new ps", "change", "worst port (new)")
    table = [header] + [(row["group"], row["kind"], row["clock"] or "-", picoseconds(row["old_ps"]),
                         picoseconds(row["new_ps"]), picoseconds(row["change_ps"], signed=True),
                         (row["new_port"] or row["old_port"]) + ("  over" if row["over"] else ""))
                        for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(cell.rjust(width) if 3 <= column <= 5 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))).rstrip())
    print()
    width = max(len(entry["group"]) for entry in capacitances)
    print(f"{'input capacitance fF':{width}}  {'old':>16}  {'new':>16}")
    for entry in capacitances:
        print(f"{entry['group']:{width}}  {femtofarads(entry['old_ff']):>16}  {femtofarads(entry['new_ff']):>16}")
    if difference_lines:
        print()
    for line in difference_lines:
        print(f"difference: {line}")

    over = [row for row in rows if row["over"]]
    if options.fail_over is None:
        verdict = "COMPARED"
        print(f"lib_compare: compared, {len(difference_lines)} differences")
    elif over:
        verdict = "FAIL"
        print(f"lib_compare: FAIL: {len(over)} of {len(rows)} figures worse by more than {options.fail_over:g} ps")
    else:
        verdict = "PASS"
        print(f"lib_compare: PASS: no figure worse by more than {options.fail_over:g} ps")

    if options.json:
        views = {side: {"path": str(view.path), "library": view.library, "cell": view.cell,
                        "time_unit": view.time_unit, "ports": len(view.ports), "arcs": len(view.arcs)}
                 for side, view in (("old", old), ("new", new))}
        report = {**views, "fail_over_ps": options.fail_over, "figures": rows,
                  "input_capacitance": capacitances, "differences": difference_lines, "verdict": verdict}
        Path(options.json).write_text(json.dumps(report, indent=2) + "\n")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
