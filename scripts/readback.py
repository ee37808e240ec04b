#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

BLOCK_SCRIPT = Path(__file__).with_name("readback_block.tcl")
PARENT_SCRIPT = Path(__file__).with_name("readback_parent.tcl")

MODES = ("func", "shift")
# check, corner, analysis
CHECKS = (("setup", "ss", "max"), ("hold", "ff", "min"))
PARTS = ("netlist", "pins", "timing")
# the kit's libraries count time in ps, and so do the hand-off constraints
NS_PER_UNIT = 1e-3

# pin edges as the pins script places them, by port name without its index
PLANNED_EDGES = [
    ("west", ["rxa_*", "rxb_*", "clk_rxa", "clk_rxb", "rst_rxa_n", "rst_rxb_n"]),
    ("east", ["east_*", "clk_core", "rst_core_n"]),
    ("north", ["scan_*", "cfg_*", "dma_*", "tx_*", "clk_cfg", "rst_cfg_n"]),
]
SUPPLIES = ("VDD", "VSS")

# interfaces by port name without its index, first match wins
INTERFACES = [
    ("west A lanes", ["rxa_*"]),
    ("west B lanes", ["rxb_*"]),
    ("east done", ["east_done"]),
    ("east slots", ["east_*"]),
    ("transmit", ["tx_*"]),
    ("register port", ["cfg_*"]),
    ("DMA", ["dma_*"]),
    ("scan", ["scan_in", "scan_out"]),
]
# ports without a budget, and why
UNBUDGETED = [
    (["clk_*"], "clock"),
    (["rst_*"], "asynchronous reset, bounded inside the block by a maximum delay"),
    (["scan_en", "scan_mode"], "held by case analysis in both modes"),
]

KNOWN_ROWS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
              "reference", "register", "sdc", "sink", "slack", "width", "worst"}


class ReadbackError(Exception):
    pass


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in patterns)


def interface_of(port):
    for name, patterns in INTERFACES:
        if matches(port, patterns):
            return name
    return None


def unbudgeted_reason(port):
    for patterns, reason in UNBUDGETED:
        if matches(port, patterns):
            return reason
    return None


def planned_edge(port):
    for edge, patterns in PLANNED_EDGES:
        if matches(port, patterns):
            return edge
    return None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReadbackError(f"{where}: '{text}' is not a number")
    if math.isnan(value):
        raise ReadbackError(f"{where}: '{text}' is not a number")
    return value


def slack_value(text, where):
    # the timer gives INF for a port that no check reaches
    if text in ("INF", "inf", "1e+30"):
        return None
    value = number(text, where)
    return None if abs(value) >= 1e29 else value


def need(path):
    if not Path(path).is_file():
        raise ReadbackError(f"{path}: missing")
    return str(path)


# netlists

def netlist_ports(path):
    with open(need(path)) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+link_sync\s*\((.*?)\);(.*?)\n\s*(?:wire|[A-Za-z_]\w*\s+\\?\S+\s*\()", text, re.S)
    if not module:
        raise ReadbackError(f"{path}: no module link_sync with port declarations")
    order = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    declared = {}
    for line in module.group(2).splitlines():
        line = line.strip()
        if not line:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*);", line)
        if not found:
            raise ReadbackError(f"{path}: unparsed port declaration: {line}")
        direction, high, low, name = found.groups()
        declared[name] = (direction, high, low)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if sorted(order) != sorted(declared):
        raise ReadbackError(f"{path}: port list and declarations differ")
    return ports, declared, text


def check_physical_netlist(path, logical_ports, def_path, faults):
    ports, _, text = netlist_ports(path)
    extra = sorted(set(ports) - set(logical_ports))
    missing = sorted(set(logical_ports) - set(ports))
    if missing or extra != list(SUPPLIES):
        faults.append(f"physical netlist: ports differ from the logical netlist (missing {missing[:5]}, extra {extra[:5]})")
    body = text[text.index(");") + 2:]
    instances = 0
    unsupplied = []
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not found or found.group(1) in ("wire", "input", "output", "inout", "assign"):
            continue
        instances += 1
        if not all(f".{supply}({supply})" in statement for supply in SUPPLIES):
            unsupplied.append(found.group(2))
    components = None
    with open(need(def_path)) as layout:
        for line in layout:
            found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if found:
                components = int(found.group(1))
                break
    if components is None:
        raise ReadbackError(f"{def_path}: no COMPONENTS section")
    if instances != components:
        faults.append(f"physical netlist: {instances} instances, the layout has {components}")
    if unsupplied:
        faults.append(f"physical netlist: {len(unsupplied)} instances without both supplies, "
                      f"first {unsupplied[0]}")
    return {"instances": instances, "components": components, "unsupplied": len(unsupplied)}


def liberty_ports(path):
    with open(need(path)) as liberty:
        text = liberty.read()
    ports = {}
    for found in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        ports[found.group(1)] = found.group(2)
    if not ports:
        raise ReadbackError(f"{path}: no pins")
    return ports


# constraints

def tcl_words(command, where):
    words = []
    current = ""
    depth = 0
    for character in command:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise ReadbackError(f"{where}: unbalanced brackets")
        if character.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
    if depth:
        raise ReadbackError(f"{where}: unbalanced brackets")
    if current:
        words.append(current)
    return words


def object_names(word, kind, where):
    found = re.fullmatch(rf"\[get_{kind} \{{([^{{}}]*)\}}\]", word)
    if found:
        return found.group(1).split()
    found = re.fullmatch(r"\[list (.*)\]", word, re.S)
    if found:
        names = []
        for item in tcl_words(found.group(1), where):
            names += object_names(item, kind, where)
        return names
    if kind == "clocks" and re.fullmatch(r"[A-Za-z_]\w*", word):
        return [word]
    raise ReadbackError(f"{where}: '{word}' is not a list of {kind}")


def options(words, flags, valued, where):
    given = {}
    rest = []
    position = 1
    while position < len(words):
        word = words[position]
        if word in flags:
            given[word] = True
        elif word in valued:
            if position + 1 >= len(words):
                raise ReadbackError(f"{where}: {word} without a value")
            given[word] = words[position + 1]
            position += 1
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            raise ReadbackError(f"{where}: unknown option {word}")
        else:
            rest.append(word)
        position += 1
    return given, rest


def read_constraints(path):
    with open(need(path)) as constraints:
        lines = constraints.read().split("\n")
    commands = []
    pending = ""
    for line_number, line in enumerate(lines, 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((line_number, pending + line))
        pending = ""
    if pending:
        raise ReadbackError(f"{path}: file ends inside a command")

    sdc = {"clocks": {}, "uncertainty": {}, "propagated": set(), "delays": {}, "drivers": {}, "loads": {},
           "cases": {}, "derates": {}, "exceptions": []}
    for line_number, command in commands:
        where = f"{path}:{line_number}"
        words = tcl_words(command, where)
        name = words[0]
        if name == "current_design":
            if words[1:] != ["link_sync"]:
                raise ReadbackError(f"{where}: design {words[1:]}")
        elif name == "create_clock":
            given, rest = options(words, set(), {"-name", "-period", "-waveform"}, where)
            if len(rest) != 1 or "-name" not in given:
                raise ReadbackError(f"{where}: unparsed line: {command}")
            sdc["clocks"][given["-name"]] = {"period": number(given["-period"], where),
                                             "ports": object_names(rest[0], "ports", where)}
        elif name == "set_clock_uncertainty":
            given, rest = options(words, {"-setup", "-hold"}, set(), where)
            if len(rest) != 2 or len(given) != 1:
                raise ReadbackError(f"{where}: unparsed line: {command}")
            for clock in object_names(rest[1], "clocks", where):
                sdc["uncertainty"][(clock, "setup" if "-setup" in given else "hold")] = number(rest[0], where)
        elif name == "set_propagated_clock" and len(words) == 2:
            sdc["propagated"].update(object_names(words[1], "clocks", where))
        elif name in ("set_input_delay", "set_output_delay"):
            given, rest = options(words, {"-min", "-max", "-add_delay"}, {"-clock", "-reference_pin"}, where)
            if len(rest) != 2 or ("-min" in given) == ("-max" in given) or "-clock" not in given:
                raise ReadbackError(f"{where}: unparsed line: {command}")
            side = "min" if "-min" in given else "max"
            clock = object_names(given["-clock"], "clocks", where)
            reference = object_names(given["-reference_pin"], "pins", where) if "-reference_pin" in given else [None]
            for port in object_names(rest[1], "ports", where):
                entry = sdc["delays"].setdefault(port, {"kind": name[4:-6]})
                if side in entry:
                    raise ReadbackError(f"{where}: {port} has a second {side} delay")
                entry[side] = number(rest[0], where)
                entry[f"{side}_clock"] = clock[0]
                entry[f"{side}_reference"] = reference[0]
        elif name == "set_driving_cell":
            given, rest = options(words, set(), {"-lib_cell", "-pin", "-library", "-input_transition_rise",
                                                 "-input_transition_fall"}, where)
            if len(rest) != 1 or "-lib_cell" not in given:
                raise ReadbackError(f"{where}: unparsed line: {command}")
            for port in object_names(rest[0], "ports", where):
                sdc["drivers"][port] = command
        elif name == "set_load":
            given, rest = options(words, {"-pin_load", "-wire_load"}, set(), where)
            if len(rest) != 2:
                raise ReadbackError(f"{where}: unparsed line: {command}")
            for port in object_names(rest[1], "ports", where):
                sdc["loads"][port] = number(rest[0], where)
        elif name == "set_case_analysis" and len(words) == 3:
            for port in object_names(words[2], "ports", where):
                sdc["cases"][port] = words[1]
        elif name == "set_timing_derate":
            given, rest = options(words, {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check"}, set(), where)
            if len(rest) == 1:
                for side in ("-early", "-late"):
                    if side in given:
                        sdc["derates"][side[1:]] = number(rest[0], where)
            elif len(rest) != 2:
                raise ReadbackError(f"{where}: unparsed line: {command}")
        elif name in ("set_max_delay", "set_false_path"):
            sdc["exceptions"].append(command)
        else:
            raise ReadbackError(f"{where}: unparsed line: {command}")
    if not sdc["clocks"]:
        raise ReadbackError(f"{path}: no clocks")
    return sdc


def spec_budget(limits, port, mode, kind, period_ns):
    for entry in limits.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if f"{kind}_ns" in entry:
            return entry[f"{kind}_ns"]
        if f"{kind}_pct" in entry:
            return [share * period_ns / 100 for share in entry[f"{kind}_pct"]]
    return None


def check_constraints(mode, sdc, ports, limits, faults):
    clock_limits = limits.get("timing", {}).get("clock", [])
    for clock, entry in sdc["clocks"].items():
        for rule in clock_limits:
            if "modes" in rule and mode not in rule["modes"]:
                continue
            if not any(fnmatch.fnmatchcase(clock, pattern) for pattern in rule["name"]):
                continue
            if "period_ns" in rule and abs(entry["period"] * NS_PER_UNIT - rule["period_ns"]) > 1e-6:
                faults.append(f"{mode}: {clock} period {entry['period'] * NS_PER_UNIT:g} ns, the specification's {rule['period_ns']:g}")
            hold, setup = rule.get("uncertainty_ns", [None, None])
            for check, wanted in (("hold", hold), ("setup", setup)):
                given = sdc["uncertainty"].get((clock, check))
                if wanted is not None and (given is None or abs(given * NS_PER_UNIT - wanted) > 1e-6):
                    faults.append(f"{mode}: {clock} {check} uncertainty {given} against the specification's {wanted:g} ns")
            break
        if clock not in sdc["propagated"]:
            faults.append(f"{mode}: {clock} is not propagated")

    budgets = {}
    for port, direction in sorted(ports.items()):
        if port in SUPPLIES:
            continue
        reason = unbudgeted_reason(port)
        delay = sdc["delays"].get(port)
        if reason:
            if delay:
                faults.append(f"{mode}: {port} has a port delay, but is listed as {reason}")
            continue
        if interface_of(port) is None:
            faults.append(f"{mode}: {port} belongs to no interface")
            continue
        kind = "input" if direction == "input" else "output"
        if not delay or "max" not in delay or "min" not in delay:
            faults.append(f"{mode}: {port} has no {kind} delay")
            continue
        if delay["max_clock"] != delay["min_clock"] or delay["max_reference"] != delay["min_reference"]:
            faults.append(f"{mode}: {port} takes its min and max delays from different clocks or registers")
        clock = delay["max_clock"]
        if clock not in sdc["clocks"]:
            faults.append(f"{mode}: {port} is timed against {clock}, which is not a clock")
            continue
        spec = spec_budget(limits, port, mode, kind, sdc["clocks"][clock]["period"] * NS_PER_UNIT)
        if spec is None:
            faults.append(f"{mode}: {port} has no {kind} budget in the specification")
            continue
        for side, wanted in (("min", spec[0]), ("max", spec[1])):
            if abs(delay[side] * NS_PER_UNIT - wanted) > 1e-6:
                faults.append(f"{mode}: {port} {side} {kind} delay {delay[side] * NS_PER_UNIT:g} ns, "
                              f"the specification's budget {wanted:g} ns")
        if delay["max_reference"] is None:
            faults.append(f"{mode}: {port} has no reference register, so its budget counts from the clock port")
        budgets[port] = {"kind": kind, "clock": clock, "reference": delay["max_reference"],
                         "min_ns": spec[0], "max_ns": spec[1]}
    return budgets


# sign-off figures

def signoff_slacks(reference, mode, corner):
    path = Path(reference) / "timing" / mode / corner.upper() / "sta.tsv"
    worst = {}
    ended = False
    with open(need(path)) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in KNOWN_ROWS:
                raise ReadbackError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ReadbackError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
            analysis, check, slack, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
            value = number(slack, f"{path}:{line_number}") * 1000
            if check not in ("setup", "hold", "output setup", "output hold", "recovery", "removal"):
                raise ReadbackError(f"{path}:{line_number}: unknown check {check}")
            if check in ("recovery", "removal"):
                continue
            if check.startswith("output"):
                port = endpoint
            elif "/" not in startpoint:
                port = startpoint
            else:
                continue
            key = (analysis, port)
            worst[key] = min(worst.get(key, value), value)
    if not ended:
        raise ReadbackError(f"{path}: no end line, the table is cut short")
    return worst


def mean_arrivals(reference, mode, corner, clocks):
    path = Path(reference) / "report.json"
    with open(need(path)) as report:
        figures = json.load(report).get("figures", {})
    arrivals = {}
    for clock in clocks:
        key = f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"
        if key not in figures:
            raise ReadbackError(f"{path}: no figure {key}")
        arrivals[clock] = figures[key] * 1000
    return arrivals


# timer runs

def run_timer(arguments, script, environment, report, log):
    if report.exists():
        report.unlink()
    full = dict(os.environ)
    full.update(environment)
    command = [arguments.openroad, "-no_init", "-threads", "1", "-exit", str(script)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=full, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise ReadbackError(f"{log.name}: timer timed out after {arguments.timeout} s")
    if result.returncode != 0:
        raise ReadbackError(f"{log}: timer ended with {result.returncode}")
    if not report.exists():
        raise ReadbackError(f"{log}: timer wrote no report")
    return read_report(report)


def read_report(path):
    lines = []
    ended = False
    with open(path) as report:
        for line_number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if ended:
                raise ReadbackError(f"{path}:{line_number}: text after the end line")
            if fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                lines.append((line_number, fields))
    if not ended:
        raise ReadbackError(f"{path}: no end line, the report is cut short")
    return lines


def port_slacks(lines, path):
    scale = None
    slacks = {}
    references = {}
    unclocked = set()
    for line_number, fields in lines:
        where = f"{path}:{line_number}"
        if fields[0] == "time_unit_ps" and len(fields) == 2:
            scale = number(fields[1], where)
        elif fields[0] == "port" and len(fields) == 5:
            slacks[fields[1]] = {"direction": fields[2], "max": slack_value(fields[3], where),
                                 "min": slack_value(fields[4], where)}
        elif fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = (number(fields[2], where), number(fields[3], where))
        elif fields[0] == "unclocked" and len(fields) == 2:
            unclocked.add(fields[1])
        else:
            raise ReadbackError(f"{where}: unparsed line: {' '.join(fields)}")
    if scale is None or not slacks:
        raise ReadbackError(f"{path}: time unit or ports missing")
    if abs(scale - 1) > 1e-6:
        raise ReadbackError(f"{path}: the session's time unit is not 1 ps, which the hand-off constraints are written in")
    for entry in slacks.values():
        for side in ("max", "min"):
            if entry[side] is not None:
                entry[side] /= scale
    references = {pin: (early / scale, late / scale) for pin, (early, late) in references.items()}
    for port in unclocked:
        slacks[port]["unclocked"] = True
    return slacks, references


def kit_libraries(platform, corner, groups):
    libraries = []
    for group in groups:
        for flavor in ("LVT", "RVT", "SLVT"):
            found = sorted(path for path in (Path(platform) / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{flavor}_{corner.upper()}_nldm_2*.lib*") if "_250407" not in path.name)
            if len(found) != 1:
                raise ReadbackError(f"{platform}: {len(found)} {group} {flavor} libraries at {corner}")
            libraries.append(str(found[0]))
    return libraries


def parent_netlist(declared, path):
    names = sorted(name for name in declared if name not in SUPPLIES)
    lines = [f"module parent ({', '.join(names)});"]
    for name in names:
        direction, high, low = declared[name]
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  link_sync block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def parent_constraints(sdc, budgets, latencies, path):
    lines = []
    for clock, entry in sdc["clocks"].items():
        ports = " ".join(entry["ports"])
        lines.append(f"create_clock -name {clock} -period {entry['period']} [get_ports {{{ports}}}]")
        lines.append(f"set_propagated_clock [get_clocks {clock}]")
        # a budget counts from the block's mean clock arrival, which no pin of the parent shows
        lines.append(f"create_clock -name {clock}_mean -period {entry['period']}")
        lines.append(f"set_clock_latency {latencies[clock]:.4f} [get_clocks {clock}_mean]")
        for check in ("setup", "hold"):
            value = sdc["uncertainty"].get((clock, check))
            if value is not None:
                lines.append(f"set_clock_uncertainty -{check} {value} [get_clocks {{{clock} {clock}_mean}}]")
    for port, value in sorted(sdc["cases"].items()):
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    # the views carry these derates in their checks only, so the parent applies them to the block's delays
    for side, value in sorted(sdc["derates"].items()):
        lines.append(f"set_timing_derate -{side} {value}")
    lines += [command for _, command in sorted(sdc["drivers"].items())]
    for port, load in sorted(sdc["loads"].items()):
        lines.append(f"set_load -pin_load {load} [get_ports {{{port}}}]")
    for port, budget in sorted(budgets.items()):
        command = f"set_{budget['kind']}_delay"
        for side in ("min", "max"):
            lines.append(f"{command} {budget[f'{side}_ns'] / NS_PER_UNIT:.4f} -clock {budget['clock']}_mean "
                         f"-{side} -add_delay [get_ports {{{port}}}]")
    for command in sdc["exceptions"]:
        lines.append(re.sub(r"\[get_clocks \{(\S+)\}\]", r"[get_clocks {\1 \1_mean}]", command))
    path.write_text("\n".join(lines) + "\n")


# judging

def worst_of(slacks, ports, side):
    values = [slacks[port][side] for port in ports if port in slacks and slacks[port][side] is not None]
    return min(values) if values else None


def judge_pins(lines, path, ports, settings, faults):
    outline = None
    shapes = {}
    obstructions = set()
    for line_number, fields in lines:
        where = f"{path}:{line_number}"
        if fields[0] == "outline" and len(fields) == 5:
            outline = [number(text, where) for text in fields[1:]]
        elif fields[0] == "pin" and len(fields) == 8:
            shapes.setdefault(fields[1], []).append((fields[2], fields[3], [number(text, where) for text in fields[4:]]))
        elif fields[0] == "obstruction" and len(fields) == 6:
            obstructions.add(fields[1])
        else:
            raise ReadbackError(f"{where}: unparsed line: {' '.join(fields)}")
    if outline is None:
        raise ReadbackError(f"{path}: no outline")
    left, bottom, right, top = outline
    layers = {"west": settings["pin_layer_west_east"], "east": settings["pin_layer_west_east"],
              "north": settings["pin_layer_north"]}
    placed = {}
    for port in sorted(ports) + list(SUPPLIES):
        if port not in shapes:
            faults.append(f"abstract: {port} has no pin")
            continue
        if port in SUPPLIES:
            wrong = {layer for _, layer, _ in shapes[port]} - {settings["grid_pin_layer"]}
            if wrong:
                faults.append(f"abstract: {port} has shapes on {sorted(wrong)}, planned {settings['grid_pin_layer']}")
            continue
        edge = planned_edge(port)
        if edge is None:
            faults.append(f"abstract: {port} has no planned edge")
            continue
        directions = {direction.lower() for direction, _, _ in shapes[port]}
        if directions != {ports[port]}:
            faults.append(f"abstract: {port} is {sorted(directions)}, the netlist's {ports[port]}")
        found = set()
        for _, layer, (x_low, y_low, x_high, y_high) in shapes[port]:
            touches = {"west": abs(x_low - left) < 1e-3, "east": abs(x_high - right) < 1e-3,
                       "south": abs(y_low - bottom) < 1e-3, "north": abs(y_high - top) < 1e-3}
            for side, touching in touches.items():
                if touching:
                    found.add((side, layer))
        if found != {(edge, layers[edge])}:
            where = ", ".join(f"{side} {layer}" for side, layer in sorted(found)) or "no edge"
            faults.append(f"abstract: {port} on {where}, planned {edge} {layers[edge]}")
        placed[port] = edge
    for port in sorted(set(shapes) - set(ports) - set(SUPPLIES)):
        faults.append(f"abstract: pin {port} is no port of the netlist")
    routing = [f"M{index}" for index in range(1, int(settings["routing_top"][1:]) + 1)]
    unblocked = [layer for layer in routing if layer not in obstructions]
    if unblocked:
        faults.append(f"abstract: no obstruction on {unblocked}")
    return {"pins": len(placed), "obstructed_layers": sorted(obstructions)}


def read_settings(path):
    settings = {}
    with open(need(path)) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    for name in ("pin_layer_west_east", "pin_layer_north", "grid_pin_layer", "signal_layers"):
        if name not in settings:
            raise ReadbackError(f"{path}: no setting {name}")
    settings["routing_top"] = settings["signal_layers"].split("-")[-1]
    return settings


def block_environment(arguments, views, sdc, work, mode, corner, lefs, macro_libs):
    return {
        "READBACK_LEFS": " ".join(lefs),
        "READBACK_LIBS": " ".join(kit_libraries(arguments.platform, corner, ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"))
                                  + macro_libs),
        "READBACK_NETLIST": need(views / "link_sync.v"),
        "READBACK_SDC": need(sdc),
        "READBACK_SPEF": need(views / f"link_sync_{corner}.spef"),
        "READBACK_REFERENCES": str(work / f"references_{mode}.txt"),
        "READBACK_REPORT": str(work / f"block_{mode}_{corner}.txt"),
    }


def parent_environment(arguments, work, mode, corner, lefs, view):
    return {
        "READBACK_LEFS": " ".join(lefs),
        "READBACK_LIBS": " ".join(kit_libraries(arguments.platform, corner, ("INVBUF",)) + [view]),
        "READBACK_NETLIST": str(work / "parent.v"),
        "READBACK_SDC": str(work / f"parent_{mode}_{corner}.sdc"),
        "READBACK_REPORT": str(work / f"parent_{mode}_{corner}.txt"),
    }


def compare_interfaces(mode, check, corner, analysis, ports, budgets, figures, block, parent, arguments, faults):
    timed = {}
    for (side, port), value in figures.items():
        if side != analysis or unbudgeted_reason(port):
            continue
        name = interface_of(port)
        if name is None:
            raise ReadbackError(f"{mode} {corner}: sign-off times {port}, which matches no interface")
        timed.setdefault((name, ports.get(port)), []).append(port)
    rows = []
    for name, _ in INTERFACES:
        for direction in ("input", "output"):
            members = [port for port in ports
                       if interface_of(port) == name and ports[port] == direction and port in budgets]
            if not members:
                continue
            reported = timed.get((name, direction), [])
            if not reported:
                # sign-off lists the worst path into each endpoint, so a port that it times can still start
                # none of them in one analysis; the views are then held to each other alone
                other = "min" if analysis == "max" else "max"
                if not any(side == other and port in members for side, port in figures):
                    faults.append(f"{mode} {check}: sign-off has no {check} slack on {name} {direction}s")
                    continue
                row = {"mode": mode, "check": check, "corner": corner, "interface": name, "direction": direction,
                       "ports": len(members), "signoff_ps": None, "signoff_worst_elsewhere": True}
                for label, slacks in (("block", block), ("parent", parent)):
                    row[f"{label}_ps"] = worst_of(slacks, members, analysis)
                    if row[f"{label}_ps"] is None:
                        faults.append(f"{mode} {check} at {corner}: the {label} read-back leaves the {name} "
                                      f"{direction}s untimed")
                value, wanted = row["parent_ps"], row["block_ps"]
                if value is not None and wanted is not None and abs(value - wanted) > arguments.view_tolerance_ps:
                    faults.append(f"{mode} {check} at {corner}: {name} {direction}s, parent slack {value:.1f} ps "
                                  f"against block {wanted:.1f} ps, tolerance {arguments.view_tolerance_ps:g} ps")
                rows.append(row)
                continue
            row = {"mode": mode, "check": check, "corner": corner, "interface": name, "direction": direction,
                   "ports": len(members), "signoff_ps": min(figures[(analysis, port)] for port in reported)}
            untimed = [port for port in reported if block.get(port, {}).get(analysis) is None]
            # openroad passes no clock edge through a clock gate whose test enable is held, where sign-off does
            unclocked = [port for port in untimed if block.get(port, {}).get("unclocked")]
            row["block_unclocked"] = len(unclocked)
            for label, slacks in (("block", block), ("parent", parent)):
                untimed = [port for port in reported if slacks.get(port, {}).get(analysis) is None
                           and not (label == "block" and port in unclocked)]
                if untimed:
                    faults.append(f"{mode} {check} at {corner}: the {label} read-back leaves {len(untimed)} "
                                  f"{name} {direction}s untimed that sign-off times, first {untimed[0]}")
                row[f"{label}_ps"] = worst_of(slacks, members, analysis)
            against = [("block", "signoff_ps", arguments.signoff_tolerance_ps),
                       ("parent", "signoff_ps", arguments.signoff_tolerance_ps),
                       ("parent", "block_ps", arguments.view_tolerance_ps)]
            if unclocked:
                # the parent is then held to sign-off alone, on every port
                row["signoff_timed_ps"] = min((figures[(analysis, port)] for port in reported if port not in unclocked),
                                              default=None)
                against = [("block", "signoff_timed_ps", arguments.signoff_tolerance_ps),
                           ("parent", "signoff_ps", arguments.signoff_tolerance_ps)]
            for label, reference, tolerance in against:
                value, wanted = row[f"{label}_ps"], row[reference]
                if value is not None and wanted is not None and abs(value - wanted) > tolerance:
                    faults.append(f"{mode} {check} at {corner}: {name} {direction}s, {label} slack {value:.1f} ps "
                                  f"against {reference[:-3].replace('_', ' ')} {wanted:.1f} ps, "
                                  f"tolerance {tolerance:g} ps")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back as a parent design would")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--limits", default="signoff/link_sync.limits.toml")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", help="abstract in place of the folder's")
    parser.add_argument("--liberty", action="append", default=[], metavar="VIEW=FILE",
                        help="timing view in place of the folder's, such as ss=FILE or shift_ff=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints in place of the folder's")
    parser.add_argument("--physical-netlist", help="physical netlist in place of the folder's")
    parser.add_argument("--parts", default=",".join(PARTS), help="comma-separated subset of " + ",".join(PARTS))
    parser.add_argument("--signoff-tolerance-ps", type=float, default=10.0,
                        help="read-back slack against sign-off's")
    parser.add_argument("--view-tolerance-ps", type=float, default=5.0,
                        help="parent slack against the block read-back's")
    parser.add_argument("--reference-tolerance-ps", type=float, default=3.0)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    parts = arguments.parts.split(",")
    if any(part not in PARTS for part in parts):
        print(f"readback: parts must be among {','.join(PARTS)}")
        return 2
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)
    liberty = {}
    sdc_files = {mode: views / f"link_sync_{mode}.sdc" for mode in MODES}
    for option, table in (("liberty", liberty), ("sdc", sdc_files)):
        for item in getattr(arguments, option):
            name, _, path = item.partition("=")
            if not path:
                print(f"readback: --{option} {item} is not NAME=FILE")
                return 2
            table[name] = path
    faults = []
    record = {"parts": parts, "not_run": [part for part in PARTS if part not in parts]}
    try:
        limits = tomllib.loads(Path(need(arguments.limits)).read_text())
        settings = read_settings(arguments.settings)
        ports, declared, _ = netlist_ports(views / "link_sync.v")
        kit_lef = Path(arguments.platform) / "lef"
        tech_lefs = [need(kit_lef / "asap7_tech_1x_201209.lef")]
        block_lefs = tech_lefs + [need(kit_lef / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")] \
            + [need(kit_lef / f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeram7_256x32")]
        macro_libs = [need(Path(arguments.platform) / "lib" / "NLDM" / f"{macro}.lib")
                      for macro in ("fakeregfile_128x64", "fakeram7_256x32")]
        abstract = need(arguments.lef or views / "link_sync.lef")
        parent_lefs = tech_lefs + [abstract]
        parent_netlist(declared, work / "parent.v")

        def view_path(mode, corner):
            name = corner if mode == "func" else f"{mode}_{corner}"
            return need(liberty.get(name, views / f"link_sync_{name}.lib"))

        # the same ports in the netlist and every timing view
        expected = {port: direction for port, direction in ports.items() if port not in SUPPLIES}
        for mode in MODES:
            for _, corner, _ in CHECKS:
                path = view_path(mode, corner)
                timing_ports = liberty_ports(path)
                if timing_ports != expected:
                    differ = sorted(set(timing_ports.items()) ^ set(expected.items()))
                    faults.append(f"{Path(path).name}: ports differ from the netlist, first {differ[:3]}")

        if "netlist" in parts:
            record["netlist"] = check_physical_netlist(arguments.physical_netlist or views / "link_sync_pg.v",
                                                       ports, views / "final.def", faults)

        constraints = {}
        budgets = {}
        for mode in MODES:
            constraints[mode] = read_constraints(sdc_files[mode])
            budgets[mode] = check_constraints(mode, constraints[mode], ports, limits, faults)
        # every session reports the reference registers of both modes, so that func can
        # stand in for shift where a held clock gate hides an arrival
        references = sorted({budget["reference"] for mode in MODES for budget in budgets[mode].values()
                             if budget["reference"]})
        for mode in MODES:
            (work / f"references_{mode}.txt").write_text("\n".join(references) + "\n")

        signoff = {}
        arrivals = {}
        for mode in MODES:
            for _, corner, _ in CHECKS:
                signoff[(mode, corner)] = signoff_slacks(arguments.signoff, mode, corner)
                arrivals[(mode, corner)] = mean_arrivals(arguments.signoff, mode, corner, constraints[mode]["clocks"])

        # the constraints on the block's own netlist first, since the parent takes
        # its clock arrivals from their reference registers
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            jobs = {}
            if "pins" in parts:
                environment = {"READBACK_LEFS": " ".join(parent_lefs), "READBACK_LIBS": "",
                               "READBACK_NETLIST": str(work / "parent.v"), "READBACK_SDC": "",
                               "READBACK_REPORT": str(work / "pins.txt")}
                jobs["pins"] = pool.submit(run_timer, arguments, PARENT_SCRIPT, environment,
                                           work / "pins.txt", work / "pins.log")
            if "timing" in parts:
                for mode in MODES:
                    for _, corner, _ in CHECKS:
                        environment = block_environment(arguments, views, sdc_files[mode], work, mode, corner,
                                                        block_lefs, macro_libs)
                        jobs[("block", mode, corner)] = pool.submit(
                            run_timer, arguments, BLOCK_SCRIPT, environment,
                            work / f"block_{mode}_{corner}.txt", work / f"block_{mode}_{corner}.log")
            results.update({key: job.result() for key, job in jobs.items()})

            if "timing" in parts:
                jobs = {}
                arrivals_seen = {}
                for mode in sorted(MODES, key=lambda name: name != "func"):
                    for _, corner, analysis in CHECKS:
                        slacks, references = port_slacks(results[("block", mode, corner)],
                                                          work / f"block_{mode}_{corner}.txt")
                        results[("block", mode, corner)] = slacks
                        arrivals_seen[(mode, corner)] = references
                        # a budget whose reference register sees no edge is dropped by the timer,
                        # which leaves its port untimed for the same reason as a held clock gate
                        for port, entry in slacks.items():
                            budget = budgets[mode].get(port)
                            arrival = references.get(budget["reference"]) if budget and budget["reference"] else None
                            if arrival and not all(math.isfinite(value) for value in arrival):
                                entry["unclocked"] = True
                        latencies = {}
                        for clock, mean in arrivals[(mode, corner)].items():
                            pins = sorted({budget["reference"] for budget in budgets[mode].values()
                                           if budget["clock"] == clock})
                            if len(pins) != 1 or pins[0] not in references:
                                raise ReadbackError(f"{mode}: {clock} budgets count from {pins}, not one register")
                            # sign-off takes the register's late arrival in setup and its early one in hold
                            early, late = references[pins[0]]
                            if not (math.isfinite(early) and math.isfinite(late)) and mode != "func":
                                # the timer passes no edge through a clock gate whose test enable is
                                # held, and both modes have the same trees, so func gives the arrival
                                early, late = arrivals_seen[("func", corner)].get(pins[0], (early, late))
                                record.setdefault("notes", []).append(
                                    f"{mode} {corner}: arrival at {pins[0]} taken from func, its clock gate is held open")
                            if not (math.isfinite(early) and math.isfinite(late)):
                                raise ReadbackError(f"{mode} {corner}: no clock arrival at {pins[0]}")
                            latencies[clock] = late if analysis == "max" else early
                            record.setdefault("references", []).append(
                                {"mode": mode, "corner": corner, "clock": clock, "pin": pins[0], "early_ps": early,
                                 "late_ps": late, "signoff_mean_ps": mean})
                            if abs((early + late) / 2 - mean) > arguments.reference_tolerance_ps:
                                faults.append(f"{mode} {corner}: {clock} budgets count from {pins[0]} at "
                                              f"{(early + late) / 2:.1f} ps, sign-off's mean arrival is {mean:.1f} ps, "
                                              f"tolerance {arguments.reference_tolerance_ps:g} ps")
                        parent_constraints(constraints[mode], budgets[mode], latencies, work / f"parent_{mode}_{corner}.sdc")
                        environment = parent_environment(arguments, work, mode, corner, parent_lefs,
                                                         view_path(mode, corner))
                        jobs[("parent", mode, corner)] = pool.submit(
                            run_timer, arguments, PARENT_SCRIPT, environment,
                            work / f"parent_{mode}_{corner}.txt", work / f"parent_{mode}_{corner}.log")
                for key, job in jobs.items():
                    results[key], _ = port_slacks(job.result(), work / f"{key[0]}_{key[1]}_{key[2]}.txt")

        if "pins" in parts:
            record["pins"] = judge_pins(results["pins"], work / "pins.txt", ports, settings, faults)

        if "timing" in parts:
            record["interfaces"] = []
            for mode in MODES:
                for check, corner, analysis in CHECKS:
                    record["interfaces"] += compare_interfaces(
                        mode, check, corner, analysis, ports, budgets[mode], signoff[(mode, corner)],
                        results[("block", mode, corner)], results[("parent", mode, corner)], arguments, faults)
    except ReadbackError as error:
        faults.append(f"cannot run: {error}")

    record["faults"] = faults
    (work / "readback.json").write_text(json.dumps(record, indent=1) + "\n")

    if record.get("interfaces"):
        print(f"{'mode':6} {'check':6} {'corner':6} {'interface':28} {'ports':>5} {'sign-off':>9} {'block':>9} {'parent':>9}")
    for row in record.get("interfaces", []):
        shown = {key: f"{row[key]:9.1f}" if row.get(key) is not None else f"{'-':>9}"
                 for key in ("signoff_ps", "block_ps", "parent_ps")}
        note = f"  ({row['block_unclocked']} ports untimed in the block read-back, clock gate held open)" \
            if row.get("block_unclocked") else ""
        if row.get("signoff_worst_elsewhere"):
            note = "  (not held to sign-off: its worst path into every endpoint that these ports reach starts elsewhere)"
        print(f"{row['mode']:6} {row['check']:6} {row['corner']:6} {row['interface'] + ' ' + row['direction'] + 's':28} "
              f"{row['ports']:5} {shown['signoff_ps']} {shown['block_ps']} {shown['parent_ps']}{note}")
    for note in record.get("notes", []):
        print(f"note: {note}")
    for part in record["not_run"]:
        print(f"not run: {part}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"readback: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
