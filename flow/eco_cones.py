#!/usr/bin/env python3
"""Cells and nets that a functional change adds to a routed database."""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict



def read_pins(lef_files):
    """Output pins of every cell, from the LEF views."""
    outputs = defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def bits(width):
    if not width:
        return None
    high, low = (int(value) for value in width.strip()[1:-1].split(":"))
    return range(min(high, low), max(high, low) + 1)


def plain(name):
    """A name as the database keeps it, without Verilog's escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\[", "[").replace("\\]", "]")


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and ports as {bit name: direction}."""
    instances = {}
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "assign")):
            if statement.startswith("assign"):
                sys.exit(f"eco: assignment in {path}: {statement[:80]}")
            continue
        match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.+)$", statement, re.S)
        if match:
            direction, width, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                span = bits(width)
                if span is None:
                    ports[name] = direction
                else:
                    for index in span:
                        ports[f"{name}[{index}]"] = direction
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"eco: statement not understood in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return instances, ports


class Netlist:
    def __init__(self, path, outputs, register_cells, macro_cells, layout_ports=()):
        self.instances, self.ports = read_netlist(path)
        self.layout_ports = layout_ports
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {name for name, (cell, _) in self.instances.items() if register_cells.match(cell)}
        self.macros = {name for name, (cell, _) in self.instances.items() if macro_cells.match(cell)}

    def is_boundary(self, name):
        return name in self.registers or name in self.macros

    def cone(self, net, cuts=()):
        """Cells of the cone that drives net, and the registers, macros and ports that it starts from."""
        cells = set()
        starts = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in cuts:
                starts.add(cuts[net])
                continue
            if net in self.driver:
                name, pin = self.driver[net]
                if self.is_boundary(name):
                    starts.add(f"{name}/{pin}")
                    continue
                cells.add(name)
                cell, pins = self.instances[name]
                for other, other_net in pins.items():
                    if other_net not in self.driver or self.driver[other_net] != (name, other):
                        stack.append(other_net)
            elif self.ports.get(net) == "input":
                starts.add(net)
        return cells, starts


def signatures(netlist, functions, start_values):
    """64-bit signatures of every net from the same random values at the same starts."""
    mask = (1 << 64) - 1
    values = {}
    for name in netlist.registers | netlist.macros:
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.driver.get(net) == (name, pin):
                values[net] = start_values(f"{name}/{pin}")
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = start_values(port)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.instances[name]
            function = functions.get(cell, {}).get(pin)
            if function is None:
                values[current] = None
                stack.pop()
                continue
            missing = [other for other_pin, other in pins.items()
                       if other_pin != pin and other not in values and re.search(rf"\b{other_pin}\b", function)]
            if missing:
                stack.extend(missing)
                continue
            scope = {other_pin: values[other] for other_pin, other in pins.items() if other in values}
            if any(value is None for value in scope.values()):
                values[current] = None
            else:
                values[current] = eval(function, {}, scope) & mask
            stack.pop()
        return values[net]
    return evaluate


def endpoints(netlist):
    """Every register's data pin and every output port, as {endpoint: net}."""
    ends = {}
    for name in netlist.registers:
        cell, pins = netlist.instances[name]
        for pin in ("D",):
            if pin in pins:
                ends[f"{name}/{pin}"] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in netlist.layout_ports):
            ends[port] = port
    return ends


def cone_module(netlist, module, end_net, cells, starts):
    """A cone as a module of its own, with one input per start and the endpoint as output."""
    def net_name(net):
        return "\\" + net + " "
    lines = [f"module {module} ("]
    inputs = sorted(starts)
    ports = [f"  input {net_name('start_' + key)}" for key in inputs] + [f"  output {net_name('end')}"]
    lines.append(",\n".join(ports))
    lines.append(");")
    start_net = {}
    for key in inputs:
        if "/" in key:
            name, pin = key.rsplit("/", 1)
            if name in netlist.instances:
                start_net[netlist.instances[name][1][pin]] = "start_" + key
        else:
            start_net[key] = "start_" + key
    wires = set()
    for name in cells:
        wires |= set(netlist.instances[name][1].values())
    for net in sorted(wires - set(start_net) - {end_net}):
        lines.append(f"  wire {net_name(net)};")
    def connect(net):
        if net == end_net:
            return net_name("end")
        return net_name(start_net.get(net, net))
    for name in sorted(cells):
        cell, pins = netlist.instances[name]
        body = ", ".join(f".{pin}({connect(net)})" for pin, net in sorted(pins.items()) if pin not in ("VDD", "VSS"))
        lines.append(f"  {cell} {net_name('c_' + name)} ({body});")
    if end_net in start_net:
        lines.append(f"  assign {net_name('end')} = {net_name(start_net[end_net])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def equal_cones(pairs, liberty, work):
    """Endpoints whose old and new cones compute the same function of the same starts, by SAT."""
    os.makedirs(work, exist_ok=True)
    verilog = os.path.join(work, "cones.v")
    with open(verilog, "w") as out:
        for index, (old_text, new_text) in enumerate(pairs):
            out.write(old_text.replace("module cone (", f"module old_{index} (", 1))
            out.write(new_text.replace("module cone (", f"module new_{index} (", 1))
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    script.append(f"read_verilog {verilog}")
    for index in range(len(pairs)):
        script.append(f"miter -equiv -flatten -make_assert -ignore_gold_x old_{index} new_{index} miter_{index}")
        script.append(f"tee -o {work}/sat_{index}.log sat -prove-asserts -set-init-zero miter_{index}")
    with open(os.path.join(work, "cones.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "cones.ys")], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"eco: the cone comparison did not run: {result.stderr.strip()[-400:]}")
    verdicts = []
    for index in range(len(pairs)):
        text = open(os.path.join(work, f"sat_{index}.log")).read()
        if "SUCCESS!" in text:
            verdicts.append(True)
        elif "FAIL!" in text:
            verdicts.append(False)
        else:
            sys.exit(f"eco: no verdict for cone {index} in {work}/sat_{index}.log")
    return verdicts


def end_group(end):
    """An endpoint's register or port, without its bit index: the bits of one word share a place."""
    name = end.split("/")[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name) if "[" in name else name


def release_instances(path):
    """Instance names in the routed DEF, unescaped."""
    names = set()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    return names


def tcl_string(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--layout-port", action="append", default=[],
                        help="output ports that the layout drives, such as scan outputs, left out")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", default=r"^(DFF|SDF|ASYNC_DFF)")
    parser.add_argument("--macros", default=r"^(fakeram|fakeregfile|ICG)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views with the cells' functions")
    parser.add_argument("--work", required=True, help="folder for the cone comparison")
    parser.add_argument("--routed-def", required=True, help="routed release layout, for the cells that it still has")
    args = parser.parse_args()

    outputs = read_pins(args.lef)
    register_cells = re.compile(args.registers)
    macro_cells = re.compile(args.macros)
    old = Netlist(args.old, outputs, register_cells, macro_cells, args.layout_port)
    new = Netlist(args.new, outputs, register_cells, macro_cells, args.layout_port)

    missing = sorted(old.registers - new.registers)
    if missing:
        sys.exit(f"eco: registers of the old netlist missing from the new one, first {missing[0]}")
    if set(old.ports) != set(new.ports):
        sys.exit("eco: the netlists have different ports")

    # changed endpoints
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    added_registers = sorted(new.registers - old.registers)
    # simulated signatures from the same random values at the same starts
    functions = read_functions(args.liberty)
    seeds = {}

    def start_value(key):
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(64)
        return seeds[key]
    old_value = signatures(old, functions, start_value)
    new_value = signatures(new, functions, start_value)

    # an endpoint is changed when it is new, when its signature differs, or when its
    # starts differ and a proof finds the cones unequal
    changed = []
    suspects = []
    unsimulated = []
    for end, net in sorted(new_ends.items()):
        new_cells, new_starts = new.cone(net)
        if end not in old_ends:
            changed.append(end)
            continue
        before, after = old_value(old_ends[end]), new_value(net)
        if before is None or after is None:
            unsimulated.append(end)
        elif before != after:
            changed.append(end)
            continue
        old_cells, old_starts = old.cone(old_ends[end])
        if new_starts != old_starts:
            starts = old_starts | new_starts
            suspects.append((end, cone_module(old, "cone", old_ends[end], old_cells, starts),
                             cone_module(new, "cone", net, new_cells, starts)))

    # a cone whose starts moved may still compute the same function
    same = []
    if suspects:
        verdicts = equal_cones([(old_text, new_text) for _, old_text, new_text in suspects], args.liberty, args.work)
        for (end, _, _), equal in zip(suspects, verdicts):
            if equal:
                same.append(end)
            else:
                changed.append(end)
    if not changed:
        sys.exit("eco: no endpoint changed")

    # nets of the new cones that the release already computes, by signature and then by proof
    placed = release_instances(args.routed_def)
    by_value = defaultdict(list)
    for net, (name, pin) in old.driver.items():
        if name in old.registers or name in old.macros or name not in placed:
            continue
        value = old_value(net)
        if value not in (None, 0, (1 << 64) - 1):
            by_value[value].append(net)
    inner = set()
    for end in changed:
        cells, _ = new.cone(new_ends[end])
        for name in cells:
            for pin, net in new.instances[name][1].items():
                if new.driver.get(net) == (name, pin):
                    inner.add(net)
    candidates = []
    for net in sorted(inner):
        value = new_value(net)
        if value in by_value:
            old_net = sorted(by_value[value], key=lambda other: len(old.cone(other)[0]))[0]
            candidates.append((net, old_net))
    matched = {}
    if candidates:
        pairs = []
        for net, old_net in candidates:
            old_cells, old_starts = old.cone(old_net)
            new_cells, new_starts = new.cone(net)
            starts = old_starts | new_starts
            pairs.append((cone_module(old, "cone", old_net, old_cells, starts),
                          cone_module(new, "cone", net, new_cells, starts)))
        verdicts = equal_cones(pairs, args.liberty, os.path.join(args.work, "reuse"))
        for (net, old_net), equal in zip(candidates, verdicts):
            if equal:
                matched[net] = old_net
    cuts = {}
    for net, old_net in matched.items():
        cuts[net] = "{}/{}".format(*old.driver[old_net])

    # cones to copy, and the boundary nets that they read
    copied = set()
    owners = defaultdict(set)
    for end in changed:
        cells, _ = new.cone(new_ends[end], cuts)
        copied |= cells
        for name in cells:
            owners[name].add(end_group(end))
    copied |= set(added_registers)
    for name in added_registers:
        owners[name].add(end_group(name))
    nets = set()
    for name in copied:
        nets |= set(new.instances[name][1].values())
    inside = {net for net in nets if net in new.driver and new.driver[net][0] in copied and net not in matched}
    boundary = sorted(nets - inside)

    # registers keep their names, gates and nets take the prefix
    def new_name(name):
        if name in added_registers:
            return name
        return args.prefix + name.lstrip("_")

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# written by flow/eco_cones.py from {args.new}\n")
        tcl.write("set eco_cells {\n")
        for name in sorted(copied):
            tcl.write(f"  {tcl_string(new_name(name))} {new.instances[name][0]}\n")
        tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for name in added_registers:
            tcl.write(f"  {tcl_string(new_name(name))}\n")
        tcl.write("}\n")
        # boundary nets by what drives them in the routed database
        tcl.write("set eco_boundary {\n")
        for net in boundary:
            if net in matched:
                name, pin = old.driver[matched[net]]
                tcl.write(f"  {tcl_string(net)} {{inst {tcl_string(name)} {pin}}}\n")
            elif net in new.driver:
                name, pin = new.driver[net]
                tcl.write(f"  {tcl_string(net)} {{inst {tcl_string(name)} {pin}}}\n")
            elif new.ports.get(net) == "input":
                tcl.write(f"  {tcl_string(net)} {{port {tcl_string(net)}}}\n")
            elif net.startswith("1'b"):
                sys.exit(f"eco: constant {net} in a copied cone")
            else:
                sys.exit(f"eco: boundary net {net} has no driver")
        tcl.write("}\n")
        tcl.write("set eco_pins {\n")
        for name in sorted(copied):
            for pin, net in sorted(new.instances[name][1].items()):
                if pin in ("VDD", "VSS"):
                    continue
                role = "out" if pin in outputs.get(new.instances[name][0], ()) else "in"
                kind = "eco" if net in inside else "boundary"
                if net in new.ports and new.ports[net] == "output":
                    kind = "port"
                if kind == "eco":
                    net = args.prefix + net.lstrip("_")
                tcl.write(f"  {tcl_string(new_name(name))} {pin} {role} {kind} {tcl_string(net)}\n")
        tcl.write("}\n")
        # the endpoint group whose cone alone holds a cell
        tcl.write("set eco_groups {\n")
        for name in sorted(copied):
            if len(owners[name]) == 1:
                tcl.write(f"  {tcl_string(new_name(name))} {tcl_string(next(iter(owners[name])))}\n")
        tcl.write("}\n")
        # output ports whose driver changes
        tcl.write("set eco_ports {\n")
        for end in changed:
            if "/" not in end:
                tcl.write(f"  {tcl_string(end)}\n")
        tcl.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        report.write(f"added registers {len(added_registers)}\n")
        report.write(f"cells to copy {len(copied)}\n")
        report.write(f"boundary nets {len(boundary)}\n")
        report.write(f"endpoints whose starts differ but whose function is proved equal {len(same)}\n")
        report.write(f"endpoints without a signature, judged by their starts alone {len(unsimulated)}\n")
        report.write(f"release nets reused in place of new logic {len(matched)} of {len(candidates)} candidates\n")
        for end in changed:
            report.write(f"changed {end}\n")
        for end in same:
            report.write(f"equal {end}\n")
    print("".join(open(args.report).readlines()[:6]), end="")


if __name__ == "__main__":
    main()
