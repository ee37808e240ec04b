#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import re
import sys
from pathlib import Path

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
REGISTER_PREFIXES = ("SDF", "DFF")
SHARE_RANGE = (1.0, 3.0)
OFFENDERS = 5
SWAPPED = {"E", "W", "FE", "FW"}

NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FREQUENCY",
               "XTALK", "ORIGINAL", "SHIELDNET"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
POINT = r"\(\s+(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s+\)"
ROUTE = re.compile(
    r"(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+[^\s;()]+"
    r"(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)?"
    rf"(?:\s+(?:{POINT}|RECT\s+\(\s+-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s+\)|VIRTUAL\s+{POINT}"
    r"|MASK\s+\d+|[A-Za-z_][^\s;()]*))*(\s+;)?\s*")
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+(?:SOURCE\s+\w+|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+"
    r"|UNPLACED|HALO(?:\s+SOFT)?(?:\s+-?\d+){4}"
    r"|(?:PLACED|FIXED|COVER)\s+\(\s+-?\d+\s+-?\d+\s+\)\s+(?:N|S|E|W|FN|FS|FE|FW)))*)\s+;")
PLACEMENT = re.compile(
    r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(\w+))?")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# settings of the spare stage
def read_settings(path):
    text = Path(path).read_text()
    values = {}
    for found in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        rest = text[found.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise Fault(f"{path}: unbalanced braces after set {found.group(1)}")
            values[found.group(1)] = rest[1:index]
        else:
            values[found.group(1)] = rest.split(None, 1)[0] if rest.strip() else ""

    def wanted(name):
        if name not in values:
            raise Fault(f"{path}: no setting {name}")
        if re.search(r"[$\[]", values[name]):
            raise Fault(f"{path}: {name} is computed, only literal values are read")
        return values[name]

    words = wanted("spare_group_cells").split()
    if not words or len(words) % 3:
        raise Fault(f"{path}: spare_group_cells is not a list of kind, cell and count")
    kinds = {}
    for kind, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z0-9]+", kind) or kind in ("tie", "low") or kind in kinds:
            raise Fault(f"{path}: bad or repeated spare kind {kind}")
        if not count.isdigit() or int(count) == 0:
            raise Fault(f"{path}: spare kind {kind} has count {count}")
        kinds[kind] = (cell, int(count))
    try:
        reach = float(wanted("spare_reach"))
        spread = float(wanted("spare_spread"))
        fanout = int(wanted("spare_tie_fanout"))
    except ValueError as error:
        raise Fault(f"{path}: {error}")
    if fanout < 1:
        raise Fault(f"{path}: spare_tie_fanout is {fanout}")
    return {"kinds": kinds, "tie_cell": wanted("spare_tie_cell"), "reach": reach,
            "spread": spread, "tie_fanout": fanout}


# masters with class, size and pins, and the sites
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"missing LEF {path}")
        macro = None
        site = None
        other = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                fields = line.replace(";", " ; ").split()
                if not fields or fields[0].startswith("#"):
                    continue
                keyword = fields[0]
                if other is not None:
                    if keyword == "END" and fields[1:2] == [other]:
                        other = None
                    continue
                if macro is None and site is None:
                    if keyword == "MACRO" and len(fields) >= 2:
                        macro = fields[1]
                        masters[macro] = {"class": None, "width": None, "height": None,
                                          "pins": {}}
                    elif keyword == "SITE" and len(fields) >= 2:
                        site = fields[1]
                    elif keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and fields[1:]:
                        other = fields[1]
                    elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        other = keyword
                    continue
                if site is not None:
                    if keyword == "SIZE" and len(fields) >= 4:
                        sites[site] = (float(fields[1]), float(fields[3]))
                    elif keyword == "END" and len(fields) >= 2 and fields[1] == site:
                        site = None
                    continue
                master = masters[macro]
                if keyword == "END" and len(fields) >= 2 and fields[1] == macro:
                    for name, key in (("CLASS", "class"), ("SIZE", "width")):
                        if master[key] is None:
                            raise Fault(f"{path}: macro {macro} has no {name}")
                    macro = None
                elif keyword == "PIN" and len(fields) >= 2:
                    pin = fields[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif keyword == "END" and len(fields) >= 2 and fields[1] == pin:
                    pin = None
                elif keyword == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = fields[1]
                elif keyword == "USE" and pin is not None:
                    master["pins"][pin]["use"] = fields[1]
                elif keyword == "CLASS" and pin is None:
                    master["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif keyword == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
                    try:
                        master["width"] = float(fields[1])
                        master["height"] = float(fields[3])
                    except ValueError:
                        raise Fault(f"{path}:{number}: bad SIZE")
        if macro is not None or site is not None or other is not None:
            raise Fault(f"{path}: {macro or site or other} has no END")
    return masters, sites


# signal inputs and outputs of a master
def pin_roles(name, master):
    inputs = []
    outputs = []
    unknown = []
    for pin, info in master["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["direction"] == "INPUT":
            inputs.append(pin)
        elif info["direction"] in ("OUTPUT", "INOUT", "OUTPUT TRISTATE"):
            outputs.append(pin)
        else:
            unknown.append(pin)
    # the kit's tie cells give their one signal pin no direction
    if unknown and master["class"] in ("CORE TIELOW", "CORE TIEHIGH") and len(unknown) == 1 \
            and not inputs and not outputs:
        outputs, unknown = unknown, []
    if unknown:
        raise Fault(f"master {name}: pin {unknown[0]} has no direction in the LEF")
    return inputs, outputs


def read_groups(path):
    if not Path(path).is_file():
        raise Fault(f"missing groups table {path}")
    groups = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = ["group", "source", "x_um", "y_um", "registers"]
        if header != columns:
            raise Fault(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(table, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Fault(f"{path}:{number}: {len(fields)} columns, {len(columns)} expected")
            try:
                x, y, registers = float(fields[2]), float(fields[3]), int(fields[4])
            except ValueError:
                raise Fault(f"{path}:{number}: bad number in {line.strip()}")
            if fields[0] in groups:
                raise Fault(f"{path}:{number}: group {fields[0]} is listed twice")
            groups[fields[0]] = {"source": fields[1], "x_um": x, "y_um": y, "registers": registers}
    if not groups:
        raise Fault(f"{path}: no groups")
    return groups


def read_scan_chains(path):
    if not Path(path).is_file():
        raise Fault(f"missing scan chains file {path}")
    members = []
    chains = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 4:
                chains += 1
            elif len(fields) == 1 and chains:
                members.append((plain(fields[0]), number))
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not members:
        raise Fault(f"{path}: no scan cells")
    return chains, members


# spares that a metal fix has put to use
def read_used(path):
    if not Path(path).is_file():
        raise Fault(f"missing used table {path}")
    used = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = ["instance", "kind"]
        if header != columns:
            raise Fault(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(table, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not all(re.fullmatch(r"\S+", field) for field in fields):
                raise Fault(f"{path}:{number}: not an instance and a cell: {line.strip()[:80]}")
            if fields[0] in used:
                raise Fault(f"{path}:{number}: {fields[0]} is listed twice")
            used[fields[0]] = (fields[1], number)
    return used


def parse_component(text, where):
    found = COMPONENT.fullmatch(text)
    if not found:
        raise Fault(f"{where}: unparsed line in COMPONENTS: {text[:100]}")
    cell = {"master": found.group(2), "status": None, "x": None, "y": None, "orientation": None}
    for place in PLACEMENT.finditer(found.group(3)):
        status, x, y, orientation = place.groups()
        cell["status"] = status
        if x is not None:
            cell.update(x=int(x), y=int(y), orientation=orientation)
    return cell


# rows, components, and the nets that touch spare cells
def read_def(path):
    if not Path(path).is_file():
        raise Fault(f"missing DEF {path}")
    units = None
    rows = []
    components = {}
    nets = {}
    net_count = 0
    section = None
    expected = 0
    statement = []
    start = 0
    net = None
    keep = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue
            if section == "NETS":
                # wiring is checked for form only
                if net is not None and (stripped.startswith("NEW ") or (stripped.startswith("+ ")
                                        and stripped[2:].split(None, 1)[0] in ROUTE_KEYWORDS)):
                    found = ROUTE.fullmatch(stripped)
                    if not found:
                        raise Fault(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                    if found.group(1):
                        net = None
                    continue
                if stripped.startswith("END NETS"):
                    if net is not None:
                        raise Fault(f"{path}:{number}: NETS ends inside net {net['name']}")
                    if net_count != expected:
                        raise Fault(f"{path}: NETS holds {net_count} nets, "
                                    f"its header says {expected}")
                    section = None
                    continue
                tokens = stripped.split()
                index = 0
                if tokens[0] == "-":
                    if net is not None or len(tokens) < 2:
                        raise Fault(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                    net = {"name": tokens[1], "pins": []}
                    net_count += 1
                    keep = tokens[1].startswith("spare_")
                    index = 2
                elif net is None:
                    raise Fault(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                count = len(tokens)
                while index < count:
                    token = tokens[index]
                    if token == "(" and index + 3 < count:
                        component, pin = tokens[index + 1], tokens[index + 2]
                        if tokens[index + 3] == ")":
                            index += 4
                        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                            index += 6
                        else:
                            raise Fault(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                        if component != "PIN" and component not in components:
                            raise Fault(f"{path}:{number}: net {net['name']} names component "
                                        f"{component}, which is not in COMPONENTS")
                        if component.startswith("spare_"):
                            keep = True
                        net["pins"].append((component, pin))
                    elif token == "+" and index + 1 < count and tokens[index + 1] in ROUTE_KEYWORDS:
                        rest = " ".join(tokens[index:])
                        found = ROUTE.fullmatch(rest)
                        if not found:
                            raise Fault(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                        if keep:
                            nets[net["name"]] = net
                        if found.group(1):
                            net = None
                        index = count
                    elif token == "+" and index + 2 < count and tokens[index + 1] in NET_OPTIONS:
                        index += 3
                    elif token == "+" and index + 1 < count and tokens[index + 1] == "FIXEDBUMP":
                        index += 2
                    elif token == ";" and index == count - 1:
                        if keep:
                            nets[net["name"]] = net
                        net = None
                        index += 1
                    else:
                        raise Fault(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                if net is not None and keep:
                    nets[net["name"]] = net
                continue
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    if statement:
                        raise Fault(f"{path}:{start}: unparsed line in COMPONENTS: "
                                    f"{statement[0][:100]}")
                    if len(components) != expected:
                        raise Fault(f"{path}: COMPONENTS holds {len(components)} cells, "
                                    f"its header says {expected}")
                    section = None
                    continue
                if not statement:
                    start = number
                    if not stripped.startswith("- "):
                        raise Fault(f"{path}:{number}: unparsed line in COMPONENTS: "
                                    f"{stripped[:100]}")
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    cell = parse_component(text, f"{path}:{start}")
                    name = text.split(None, 2)[1]
                    if name in components:
                        raise Fault(f"{path}:{start}: component {name} is listed twice")
                    components[name] = cell
                    statement = []
                continue
            if section is not None:
                if stripped.startswith("END ") and stripped.split()[:2] == ["END", section]:
                    section = None
                continue
            fields = stripped.split()
            if fields[0] in ("COMPONENTS", "NETS"):
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                    raise Fault(f"{path}:{number}: unparsed line: {stripped[:100]}")
                if fields[0] == "NETS" and not components:
                    raise Fault(f"{path}:{number}: NETS comes before any component")
                section = fields[0]
                expected = int(fields[1])
            elif fields[0] in ("PINS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS",
                               "FILLS", "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS",
                               "SCANCHAINS", "PINPROPERTIES", "SLOTS"):
                section = fields[0]
            elif fields[0] == "ROW":
                found = ROW.fullmatch(stripped)
                if not found:
                    raise Fault(f"{path}:{number}: unparsed ROW line: {stripped[:100]}")
                rows.append(found.groups())
            elif fields[0] == "UNITS":
                found = UNITS.fullmatch(stripped)
                if not found:
                    raise Fault(f"{path}:{number}: unparsed UNITS line")
                units = int(found.group(1))
    if section is not None or net is not None:
        raise Fault(f"{path}: {section or 'NETS'} has no END, the file is cut short")
    if units is None:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    for name, count in (("rows", len(rows)), ("components", len(components)), ("nets", net_count)):
        if not count:
            raise Fault(f"{path}: no {name}")
    return units, rows, components, nets


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# nearest spare of one kind to every register, by x order
def nearest_distances(registers, spares):
    spares = sorted(spares)
    xs = [x for x, _, _ in spares]
    result = []
    for name, x, y in registers:
        best = math.inf
        nearest = None
        middle = bisect.bisect_left(xs, x)
        for step, limit in ((-1, -1), (1, len(spares))):
            index = middle if step == 1 else middle - 1
            while index != limit:
                spare_x, spare_y, spare = spares[index]
                dx = abs(spare_x - x)
                if dx >= best:
                    break
                distance = dx + abs(spare_y - y)
                if distance < best:
                    best, nearest = distance, spare
                index += step
        result.append((best, name, nearest))
    return result


def offenders(items):
    text = ", ".join(items[:OFFENDERS])
    if len(items) > OFFENDERS:
        text += f" and {len(items) - OFFENDERS} more"
    return text


def census(options):
    if not Path(options.settings).is_file():
        raise Fault(f"missing settings {options.settings}")
    settings = read_settings(options.settings)
    groups = read_groups(options.groups)
    masters, sites = read_lef(options.lef)
    units, rows, components, nets = read_def(options.def_file)
    chains = read_scan_chains(options.scan_chains) if options.scan_chains else None
    used = read_used(options.used) if options.used else None

    kinds = settings["kinds"]
    tie_cell = settings["tie_cell"]
    roles = {}
    for kind, (cell, _) in list(kinds.items()) + [("tie", (tie_cell, 0))]:
        if cell not in masters:
            raise Fault(f"master {cell} of spare kind {kind} is in no LEF given")
        roles[cell] = pin_roles(cell, masters[cell])
    if roles[tie_cell][0] or len(roles[tie_cell][1]) != 1:
        raise Fault(f"tie cell {tie_cell} does not have one output and no input")
    tie_output = roles[tie_cell][1][0]

    faults = {}

    def fail(check, message):
        faults.setdefault(check, []).append(message)

    # rows by y, in database units
    row_spans = {}
    row_height = None
    for name, site, x, y, orientation, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise Fault(f"row {name} uses site {site}, which is in no LEF given")
        site_width, site_height = (round(value * units) for value in sites[site])
        columns, lines = int(columns or 1), int(lines or 1)
        step_x, step_y = int(step_x or site_width), int(step_y or site_height)
        for line in range(lines):
            row_spans.setdefault(int(y) + line * step_y, []).append(
                (int(x), int(x) + (columns - 1) * step_x + site_width))
        row_height = site_height if row_height is None else min(row_height, site_height)

    # sort the components
    pattern = re.compile(r"spare_(.+)_(%s)_(\d+)" % "|".join(list(kinds) + ["tie"]))
    spares = {}
    cell_area = 0.0
    registers = []
    macros = 0
    physical = 0
    for name, cell in components.items():
        master = masters.get(cell["master"])
        if master is None:
            raise Fault(f"component {name}: master {cell['master']} is in no LEF given")
        width, height = master["width"], master["height"]
        if cell["orientation"] in SWAPPED:
            width, height = height, width
        if cell["x"] is not None:
            cell["centre"] = (cell["x"] / units + width / 2, cell["y"] / units + height / 2)
        if name.startswith("spare_"):
            found = pattern.fullmatch(name)
            if not found:
                fail("groups", f"{name} is named as no spare kind")
                continue
            group, kind, index = found.group(1), found.group(2), int(found.group(3))
            spares[name] = {"group": group, "kind": kind, "index": index, **cell,
                            "area": master["width"] * master["height"]}
            wanted = tie_cell if kind == "tie" else kinds[kind][0]
            if cell["master"] != wanted:
                fail("groups", f"{name} is a {cell['master']}, {wanted} expected")
            continue
        if not master["class"].startswith("CORE"):
            macros += 1
            continue
        if cell["master"].startswith(PHYSICAL_PREFIXES):
            physical += 1
            continue
        cell_area += master["width"] * master["height"]
        if cell["master"].startswith(REGISTER_PREFIXES) and "centre" in cell:
            registers.append((name, *cell["centre"]))
    if not spares:
        raise Fault(f"{options.def_file}: no spare cells")
    if not registers:
        raise Fault(f"{options.def_file}: no placed registers")
    if cell_area == 0:
        raise Fault(f"{options.def_file}: no standard cells outside the spares")

    # spares in use, out of the free fabric
    for spare in spares.values():
        spare["used"] = False
    if used is not None:
        unknown = []
        ties = []
        mismatched = []
        for name, (cell, line) in sorted(used.items()):
            spare = spares.get(name)
            if spare is None:
                unknown.append(f"{name} (line {line})")
                continue
            if spare["kind"] == "tie":
                ties.append(f"{name} (line {line})")
                continue
            if spare["master"] != cell:
                mismatched.append(f"{name} (line {line}) is listed as {cell}, "
                                  f"the layout has {spare['master']}")
            spare["used"] = True
        if unknown:
            fail("used", f"{offenders(unknown)}: listed as used, but the layout has no such spare")
        if ties:
            fail("used", f"{offenders(ties)}: listed as used, but a tie cell")
        if mismatched:
            fail("used", offenders(mismatched))

    # count and area by kind
    by_kind = {kind: {"cells": 0, "area_um2": 0.0, "used": 0, "used_area_um2": 0.0}
               for kind in list(kinds) + ["tie"]}
    used_groups = {}
    for spare in spares.values():
        entry = by_kind[spare["kind"]]
        entry["cells"] += 1
        entry["area_um2"] += spare["area"]
        if spare["used"]:
            entry["used"] += 1
            entry["used_area_um2"] += spare["area"]
            used_groups[spare["group"]] = used_groups.get(spare["group"], 0) + 1
    spare_area = sum(entry["area_um2"] for entry in by_kind.values())
    used_area = sum(entry["used_area_um2"] for entry in by_kind.values())
    share = 100.0 * spare_area / cell_area
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        fail("area", f"spare area {spare_area:.2f} um2 is {share:.2f}% of the standard-cell "
             f"area {cell_area:.2f} um2, outside {SHARE_RANGE[0]:g}% to {SHARE_RANGE[1]:g}%")

    # groups complete and in place
    inputs_per_group = sum(count * len(roles[cell][0]) for cell, count in kinds.values())
    tie_count = math.ceil(inputs_per_group / settings["tie_fanout"])
    members = {}
    strays = {}
    for name in sorted(spares):
        spare = spares[name]
        if spare["group"] not in groups:
            strays.setdefault(spare["group"], []).append(name)
        members.setdefault(spare["group"], {}).setdefault(spare["kind"], set()).add(spare["index"])
    for group, names in strays.items():
        fail("groups", f"group {group} is not in the table, yet holds {offenders(names)}")
    sums = {}
    for spare in spares.values():
        if "centre" in spare:
            total = sums.setdefault(spare["group"], [0.0, 0.0, 0])
            total[0] += spare["centre"][0]
            total[1] += spare["centre"][1]
            total[2] += 1
    group_report = {}
    for group, entry in groups.items():
        present = members.get(group, {})
        missing = []
        extra = []
        counts = [(kind, count) for kind, (_, count) in kinds.items()] + [("tie", tie_count)]
        for kind, count in counts:
            indices = present.get(kind, set())
            missing += [f"spare_{group}_{kind}_{index}" for index in range(count)
                        if index not in indices]
            extra += [f"spare_{group}_{kind}_{index}" for index in sorted(indices)
                      if index >= count]
        if missing:
            fail("groups", f"group {group} lacks {offenders(missing)}")
        if extra:
            fail("groups", f"group {group} has extra {offenders(extra)}")
        place = None
        if group in sums:
            x_sum, y_sum, count = sums[group]
            place = (x_sum / count, y_sum / count)
        group_report[group] = {
            "source": entry["source"], "centre_um": [entry["x_um"], entry["y_um"]],
            "place_um": [round(value, 3) for value in place] if place else None,
            "offset_um": round(abs(place[0] - entry["x_um"]) + abs(place[1] - entry["y_um"]), 3)
            if place else None,
            "cells": sum(len(indices) for indices in present.values()),
            "used": used_groups.get(group, 0),
            "complete": not missing and not extra and group not in used_groups}

    # every register within reach of a complete group's centre
    centres = [(entry["x_um"], entry["y_um"], group) for group, entry in groups.items()
               if group_report[group]["complete"]]
    centre_reach = None
    if not centres:
        fail("reach", "no complete group")
    else:
        distances = nearest_distances(registers, centres)
        largest, register, group = max(distances)
        centre_reach = {"largest_um": round(largest, 3),
                        "p95_um": round(percentile([distance for distance, _, _ in distances], 0.95), 3),
                        "register": plain(register), "group": group}
        if largest > settings["reach"]:
            far = sorted((entry for entry in distances if entry[0] > settings["reach"]), reverse=True)
            shown = [f"{plain(name)} {distance:.2f} um" for distance, name, _ in far]
            fail("reach", f"{len(far)} of {len(registers)} registers beyond {settings['reach']:g} um "
                 f"of a complete group's centre, farthest {offenders(shown)}")

    # every cell of a group near its centre
    scattered = []
    spread_largest = 0.0
    for name, spare in sorted(spares.items()):
        entry = groups.get(spare["group"])
        if entry is None or "centre" not in spare:
            continue
        distance = abs(spare["centre"][0] - entry["x_um"]) + abs(spare["centre"][1] - entry["y_um"])
        spread_largest = max(spread_largest, distance)
        if distance > settings["spread"]:
            scattered.append(f"{name} {distance:.2f} um")
    if scattered:
        fail("spread", f"{len(scattered)} cells beyond {settings['spread']:g} um of their group's centre, "
             f"{offenders(scattered)}")

    # nearest free spare of each kind, within reach and spread together
    bound = settings["reach"] + settings["spread"]
    reach = {}
    for kind in kinds:
        located = [(*spare["centre"], name) for name, spare in spares.items()
                   if spare["kind"] == kind and "centre" in spare and not spare["used"]]
        if not located:
            fail("reach", f"no free placed spare of kind {kind}")
            continue
        distances = nearest_distances(registers, located)
        largest, register, spare = max(distances)
        p95 = percentile([distance for distance, _, _ in distances], 0.95)
        reach[kind] = {"largest_um": round(largest, 3), "p95_um": round(p95, 3),
                       "register": plain(register), "spare": spare}
        if largest > bound:
            far = sorted((entry for entry in distances if entry[0] > bound), reverse=True)
            shown = [f"{plain(name)} {distance:.2f} um" for distance, name, _ in far]
            fail("reach", f"{kind}: {len(far)} of {len(registers)} registers beyond "
                 f"{bound:g} um, farthest {offenders(shown)}")

    # inputs tied low in the group, outputs open
    pin_net = {}
    connected = {}
    for net in nets.values():
        for component, pin in net["pins"]:
            if component.startswith("spare_"):
                if (component, pin) in pin_net:
                    fail("ties", f"{component}/{pin} is on nets {pin_net[(component, pin)]} "
                         f"and {net['name']}")
                pin_net[(component, pin)] = net["name"]
                connected.setdefault(component, []).append(pin)

    def tied(net_name, group):
        drivers = [component for component, net_pin in nets[net_name]["pins"]
                   if net_pin == tie_output and spares.get(component, {}).get("kind") == "tie"]
        return len(drivers) == 1 and spares[drivers[0]]["group"] == group

    loose = []
    open_outputs = []
    floating = []
    still_tied = []
    idle = []
    for name in sorted(spares):
        spare = spares[name]
        inputs, outputs = roles[spare["master"]] if spare["master"] in roles else \
            pin_roles(spare["master"], masters[spare["master"]])
        if spare["kind"] == "tie":
            net_name = pin_net.get((name, tie_output))
            wanted = f"spare_{spare['group']}_low_{spare['index']}"
            if net_name != wanted:
                loose.append(f"{name}/{tie_output} is on {net_name or 'no net'}, {wanted} expected")
            continue
        driving = [pin for pin in outputs if (name, pin) in pin_net]
        if spare["used"]:
            # inputs that the fix does not need may stay on the group's tie net
            floating += [f"{name}/{pin} is on no net" for pin in inputs if (name, pin) not in pin_net]
            if not driving and all((name, pin) in pin_net and tied(pin_net[(name, pin)], spare["group"])
                                   for pin in inputs):
                still_tied.append(name)
            elif not driving:
                idle.append(name)
        else:
            for pin in inputs:
                net_name = pin_net.get((name, pin))
                if net_name is None:
                    loose.append(f"{name}/{pin} is on no net")
                elif not tied(net_name, spare["group"]):
                    loose.append(f"{name}/{pin} is on {plain(net_name)}, "
                                 f"not driven by a tie of group {spare['group']}")
            open_outputs += [f"{name}/{pin} is on {plain(pin_net[(name, pin)])}" for pin in driving]
        known = set(inputs) | set(outputs)
        for pin in connected.get(name, []):
            if pin not in known:
                loose.append(f"{name}/{pin} is on a net, "
                             f"but {spare['master']} has no such signal pin")
    tie_pattern = re.compile(r"spare_(.+)_low_(\d+)")
    for net_name in sorted(nets):
        net = nets[net_name]
        found = tie_pattern.fullmatch(net_name)
        ties = [component for component, pin in net["pins"]
                if spares.get(component, {}).get("kind") == "tie" and pin == tie_output]
        if not found and not ties:
            continue
        group = found.group(1) if found else spares[ties[0]]["group"]
        own = f"spare_{group}_tie_{found.group(2)}" if found else None
        if found and ties != [own]:
            loose.append(f"tie net {net_name} is driven by {', '.join(ties) or 'nothing'}, "
                         f"{own} expected")
        for component, pin in net["pins"]:
            spare = spares.get(component)
            if spare is not None and spare["kind"] == "tie" and pin == tie_output:
                continue
            if spare is None or spare["kind"] == "tie" or spare["group"] != group or \
                    pin not in roles.get(spare["master"], ([], []))[0]:
                shown = f"pin {pin}" if component == "PIN" else f"{plain(component)}/{pin}"
                loose.append(f"tie net {net_name} holds {shown}")
    if loose:
        fail("ties", offenders(loose))
    if open_outputs:
        fail("outputs", offenders(open_outputs))
    if still_tied:
        fail("used", f"{offenders(still_tied)}: listed as used but still tied, no output on a net")
    if idle:
        fail("used", f"{offenders(idle)}: listed as used, but the output is on no net")
    if floating:
        fail("used", offenders(floating))

    # out of the scan chains
    scan_report = None
    if chains is not None:
        chain_count, scan_members = chains
        names = {plain(name) for name in spares}
        scanned = [f"{name} (line {line})" for name, line in scan_members
                   if name in names or name.startswith("spare_")]
        if scanned:
            fail("scan", offenders(scanned))
        scan_report = {"chains": chain_count, "cells": len(scan_members), "spares": len(scanned)}

    # placed in the core rows
    unplaced = []
    for name in sorted(spares):
        spare = spares[name]
        if spare["status"] not in ("PLACED", "FIXED"):
            unplaced.append(f"{name} is {spare['status'] or 'without placement'}")
            continue
        master = masters[spare["master"]]
        width, height = round(master["width"] * units), round(master["height"] * units)
        if spare["orientation"] in SWAPPED:
            width, height = height, width
        bands = max(1, round(height / row_height))
        for band in range(bands):
            spans = row_spans.get(spare["y"] + band * row_height, [])
            if not any(x0 <= spare["x"] and spare["x"] + width <= x1 for x0, x1 in spans):
                unplaced.append(f"{name} at ({spare['x'] / units:g}, {spare['y'] / units:g}) "
                                "is off the rows")
                break
    if unplaced:
        fail("placement", offenders(unplaced))

    return {
        "def": str(options.def_file),
        "kinds": {kind: {"cells": entry["cells"], "area_um2": round(entry["area_um2"], 4),
                         "used": entry["used"], **reach.get(kind, {})}
                  for kind, entry in by_kind.items()},
        "spare_area_um2": round(spare_area, 4),
        "cell_area_um2": round(cell_area, 4),
        "share_percent": round(share, 3),
        "used": {"table": str(options.used) if options.used else None,
                 "cells": sum(entry["used"] for entry in by_kind.values()),
                 "area_um2": round(used_area, 4),
                 "groups": dict(sorted(used_groups.items()))},
        "free_spare_area_um2": round(spare_area - used_area, 4),
        "free_share_percent": round(100.0 * (spare_area - used_area) / cell_area, 3),
        "share_range_percent": list(SHARE_RANGE),
        "reach_limit_um": settings["reach"],
        "spread_limit_um": settings["spread"],
        "spread_largest_um": round(spread_largest, 3),
        "group_centre_reach": centre_reach,
        "registers": len(registers),
        "macros": macros,
        "physical_cells": physical,
        "groups": group_report,
        "ties_per_group": tie_count,
        "scan": scan_report,
        "checks": {check: check not in faults for check in
                   ("area", "groups", "reach", "spread", "ties", "outputs", "used", "scan", "placement")
                   if (check != "scan" or chains is not None) and (check != "used" or used is not None)},
        "faults": [f"{check}: {message}" for check, messages in faults.items()
                   for message in messages],
    }, spares, units


def write_map(path, spares, units):
    with open(path, "w") as table:
        table.write("instance\tkind\tcell\tx_um\ty_um\torientation\tgroup\tuse\n")
        for name in sorted(spares):
            spare = spares[name]
            table.write(f"{name}\t{spare['kind']}\t{spare['master']}\t{spare['x'] / units:.3f}\t"
                        f"{spare['y'] / units:.3f}\t{spare['orientation']}\t{spare['group']}\t"
                        f"{'used' if spare['used'] else 'free'}\n")


def print_table(report):
    used = report["used"]
    # the used column only with a used table, so that a census of the fabric alone reads as before
    column = f" {'used':>6}" if used["table"] else ""
    print(f"{'kind':8} {'cells':>6}{column} {'area um2':>10} {'farthest um':>12} {'p95 um':>8}")
    for kind, entry in report["kinds"].items():
        farthest = f"{entry['largest_um']:.2f}" if "largest_um" in entry else "-"
        p95 = f"{entry['p95_um']:.2f}" if "p95_um" in entry else "-"
        column = f" {entry['used']:6d}" if used["table"] else ""
        print(f"{kind:8} {entry['cells']:6d}{column} {entry['area_um2']:10.2f} {farthest:>12} {p95:>8}")
    cells = sum(entry["cells"] for entry in report["kinds"].values())
    column = f" {used['cells']:6d}" if used["table"] else ""
    print(f"{'total':8} {cells:6d}{column} {report['spare_area_um2']:10.2f}")
    print(f"spare area {report['share_percent']:.2f}% of {report['cell_area_um2']:.2f} um2 "
          f"of standard cells, {len(report['groups'])} groups, {report['registers']} registers, "
          f"reach limit {report['reach_limit_um']:g} um")
    if used["table"]:
        groups = ", ".join(f"{group} {count}" for group, count in used["groups"].items()) or "none"
        print(f"used spares: {used['cells']} cells, {used['area_um2']:.2f} um2, by group {groups}")
        print(f"free spare area {report['free_share_percent']:.2f}% of standard cells, "
              "reach over free spares only")
    centre = report["group_centre_reach"]
    if centre:
        print(f"register to a complete group's centre: largest {centre['largest_um']:.2f} um, "
              f"p95 {centre['p95_um']:.2f} um")
    print(f"cell to its group's centre: largest {report['spread_largest_um']:.2f} um, "
          f"limit {report['spread_limit_um']:g} um")
    offsets = [entry["offset_um"] for entry in report["groups"].values()
               if entry["offset_um"] is not None]
    if offsets:
        print(f"group place to centre: largest {max(offsets):.1f} um")
    for check, passed in report["checks"].items():
        print(f"{check:10} {'pass' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description="count and check the spare cells of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="groups table of the spare stage")
    parser.add_argument("--settings", required=True, help="settings of the spare stage")
    parser.add_argument("--scan-chains")
    parser.add_argument("--json")
    parser.add_argument("--map", help="spare map for ECO work, placement origins in um")
    parser.add_argument("--used", help="table of the spares that a metal fix uses, instance and cell")
    options = parser.parse_args()

    try:
        report, spares, units = census(options)
    except (Fault, OSError, UnicodeDecodeError) as error:
        print(f"fault: {error}")
        if options.json:
            failed = {"def": options.def_file, "faults": [str(error)], "pass": False}
            Path(options.json).write_text(json.dumps(failed, indent=1) + "\n")
        # a failing census leaves no map behind for make to take as current
        if options.map:
            Path(options.map).unlink(missing_ok=True)
        print("SPARE CENSUS FAIL")
        return 2
    passed = all(report["checks"].values()) and not report["faults"]
    report["pass"] = passed
    print_table(report)
    for fault in report["faults"]:
        print(f"fault: {fault}")
    if options.json:
        Path(options.json).write_text(json.dumps(report, indent=1) + "\n")
    if options.map:
        if passed:
            write_map(options.map, spares, units)
        else:
            Path(options.map).unlink(missing_ok=True)
    print(f"SPARE CENSUS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
