#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

from layout_files import ReadError, read_lef

BUFFER_MASTER = re.compile(r"(BUF|HB)\w*")
INVERTER_MASTER = re.compile(r"(INV|CKINVDC)\w*")
CLOCK_GATE_MASTER = re.compile(r"ICG\w*")

# macros and fill, decap and taps are simulated as empty shells
STUB_CLASSES = ("BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP")

# read_liberty leaves out the clock gate, whose Liberty is a state table
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

BENCH_PERIOD_NS = 10

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.tokens = list(tokenize(Path(path).read_text()))
        self.position = 0
        self.parse()

    def fail(self, message):
        raise ReadError(f"{self.path}: {message} (token {self.position})")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def expect(self, value):
        _, text = self.next()
        if text != value:
            self.fail(f"expected '{value}', found '{text}'")

    def parse(self):
        while self.position < len(self.tokens):
            _, text = self.next()
            if text != "module":
                self.fail(f"'{text}' outside a module")
            if self.top is not None:
                self.fail("more than one module; a flat netlist is needed")
            self.parse_module()

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def parse_module(self):
        self.top = self.next()[1]
        self.expect("(")
        while self.next()[1] != ")":
            pass
        self.expect(";")
        while True:
            kind, text = self.next()
            if text == "endmodule":
                return
            if text in ("input", "output", "inout", "wire"):
                bits = self.parse_range()
                while True:
                    name = self.next()[1]
                    if bits:
                        self.ranges[name] = bits
                    if text != "wire":
                        self.ports[name] = text
                    if self.next()[1] == ";":
                        break
            elif text == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assign with unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self.parse_instance(text)
            else:
                self.fail(f"unexpected '{text}'")

    def parse_instance(self, master):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while True:
            _, text = self.next()
            if text == ")":
                break
            if text == ",":
                continue
            if text != ".":
                self.fail(f"instance {name}: only named connections are read")
            pin = self.next()[1]
            self.expect("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.parse_expression()
            self.expect(")")
            pins[pin] = bits
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.instances[name] = (master, pins)

    def parse_expression(self):
        kind, text = self.next()
        if text == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail("bad concatenation")
        if kind == "number":
            return [f"const:{text}"]
        if kind != "name":
            self.fail(f"unexpected '{text}' in a connection")
        if self.peek()[1] == "[":
            self.next()
            msb = int(self.next()[1])
            if self.peek()[1] == ":":
                self.next()
                lsb = int(self.next()[1])
                self.expect("]")
                return [f"{text}[{bit}]" for bit in span(msb, lsb)]
            self.expect("]")
            return [f"{text}[{msb}]"]
        if text in self.ranges:
            return [f"{text}[{bit}]" for bit in span(*self.ranges[text])]
        return [text]

    def port_bits(self, direction):
        bits = []
        for name, port_direction in self.ports.items():
            if port_direction != direction:
                continue
            if name in self.ranges:
                bits += [f"{name}[{bit}]" for bit in span(*self.ranges[name])]
            else:
                bits.append(name)
        return bits


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def read_chains(path):
    chains = []
    seen = {}
    with open(path) as chain_file:
        for line_number, line in enumerate(chain_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                if len(fields) != 4:
                    raise ReadError(f"{path}:{line_number}: chain line is 'chain NAME SCAN_IN SCAN_OUT'")
                chains.append({"name": fields[1], "scan_in": fields[2], "scan_out": fields[3],
                               "cells": []})
            elif len(fields) == 1 and chains:
                # DEF escapes, as in u_core/data\[3\], are dropped to match the netlist
                fields[0] = re.sub(r"\\(.)", r"\1", fields[0])
                if fields[0] in seen:
                    raise ReadError(f"{path}:{line_number}: {fields[0]} is in chain "
                                    f"{seen[fields[0]]} already")
                seen[fields[0]] = chains[-1]["name"]
                chains[-1]["cells"].append(fields[0])
            else:
                raise ReadError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if not chains:
        raise ReadError(f"{path}: no chains")
    for chain in chains:
        if not chain["cells"]:
            raise ReadError(f"{path}: chain {chain['name']} is empty")
    names = [chain["name"] for chain in chains]
    ports = [chain["scan_in"] for chain in chains] + [chain["scan_out"] for chain in chains]
    if len(set(names)) != len(names) or len(set(ports)) != len(ports):
        raise ReadError(f"{path}: a chain name or scan port is used twice")
    return chains


# net back to its source, through buffers, inverters and assigns
class Tracer:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.inputs = set(netlist.port_bits("input"))
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in masters:
                raise ReadError(f"{name}: master {master} is in no LEF given")
            directions = masters[master]["pins"]
            for pin, bits in pins.items():
                if directions.get(pin) != "OUTPUT":
                    continue
                for bit in bits:
                    self.drivers.setdefault(bit, []).append((name, pin))

    def source(self, net):
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise ReadError(f"loop while tracing {net}")
            visited.add(net)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net in self.inputs:
                return ("port", net), inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net), inversions
            instance, pin = drivers[0]
            master, pins = self.netlist.instances[instance]
            if BUFFER_MASTER.fullmatch(master) or INVERTER_MASTER.fullmatch(master):
                if INVERTER_MASTER.fullmatch(master):
                    inversions += 1
                if len(pins.get("A", [])) != 1:
                    raise ReadError(f"{instance}: buffer input A is not one net")
                net = pins["A"][0]
                continue
            return ("pin", instance, pin), inversions


def check_structure(netlist, masters, chains, spares=None):
    tracer = Tracer(netlist, masters)
    outputs = set(netlist.port_bits("output"))
    faults = []
    chained = set()
    for chain in chains:
        chained.update(chain["cells"])
        if chain["scan_in"] not in tracer.inputs:
            faults.append(f"{chain['name']}: {chain['scan_in']} is no input port")
            continue
        if chain["scan_out"] not in outputs:
            faults.append(f"{chain['name']}: {chain['scan_out']} is no output port")
            continue
        parity = 0
        expected = ("port", chain["scan_in"])
        for cell in chain["cells"]:
            if cell not in netlist.instances:
                faults.append(f"{chain['name']}: {cell} is not in the netlist")
                break
            master, pins = netlist.instances[cell]
            if "SI" not in masters[master]["pins"] or "SE" not in masters[master]["pins"]:
                faults.append(f"{chain['name']}: {cell} ({master}) is no scan flop")
                break
            if len(pins.get("SI", [])) != 1:
                faults.append(f"{chain['name']}: {cell} has no scan input net")
                break
            found, inversions = tracer.source(pins["SI"][0])
            if found[:2] != expected[:2] or (expected[0] == "pin" and found[2] not in ("Q", "QN")):
                faults.append(f"{chain['name']}: {cell}/SI comes from {' '.join(found)}, "
                              f"expected {' '.join(expected[:2])}")
                break
            parity ^= inversions & 1
            if found[0] == "pin" and found[2] == "QN":
                parity ^= 1
            expected = ("pin", cell)
        else:
            found, inversions = tracer.source(chain["scan_out"])
            if found[:2] != expected or found[2] not in ("Q", "QN"):
                faults.append(f"{chain['name']}: {chain['scan_out']} comes from "
                              f"{' '.join(found)}, expected {expected[1]}")
                continue
            parity ^= inversions & 1
            if found[2] == "QN":
                parity ^= 1
            chain["inverting"] = bool(parity)

    unchained = [name for name, (master, _) in netlist.instances.items()
                 if master in masters and "SI" in masters[master]["pins"] and name not in chained
                 and not (spares and name.startswith(spares))]
    chained_spares = sorted(name for name in chained if spares and name.startswith(spares))
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are on a chain (first: {', '.join(chained_spares[:3])})")
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain (first: {', '.join(unchained[:3])})")
    return faults


def spares_off_chains(netlist, masters, spares):
    """Spare flops, which are on no chain, and those of them whose clock is not a tie net."""
    if not spares:
        return {"count": 0, "clocked": []}
    tied = set()
    for master, pins in netlist.instances.values():
        if master.startswith("TIE"):
            for bits in pins.values():
                tied.update(bits)
    flops = [name for name, (master, _) in netlist.instances.items()
             if name.startswith(spares) and master in masters and "SI" in masters[master]["pins"]]
    clocked = sorted(name for name in flops
                     if not set(netlist.instances[name][1].get("CLK", [])) <= tied)
    return {"count": len(flops), "clocked": clocked}


def write_cell_models(netlist, masters, liberty, yosys, work):
    used = {master for master, _ in netlist.instances.values()}
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    result = subprocess.run([yosys, "-q", "-p", f"{script} write_verilog -noattr {models}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not models.exists():
        raise ReadError(f"cell models from Liberty failed:\n{result.stdout[-2000:]}")
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), flags=re.M))

    extra = []
    for master in sorted(used - modelled):
        if CLOCK_GATE_MASTER.fullmatch(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif masters.get(master, {}).get("class", "").startswith(STUB_CLASSES):
            extra.append(stub(master, masters[master]["pins"]))
        else:
            raise ReadError(f"no model for {master}")
    (work / "extra_cells.v").write_text("\n".join(extra))
    return [models, work / "extra_cells.v"]


def stub(name, pins):
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            continue
        buses.setdefault(base, [direction, set()])
        if bit is not None:
            buses[base][1].add(bit)
    lines = [f"module {name} ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction.lower()}{width} {base};")
        if direction == "OUTPUT":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_bench(netlist, chains, clocks, drives, cycles, seed, work):
    random.seed(seed)
    count = len(chains)
    stimulus = [[random.randint(0, 1) for _ in range(cycles)] for _ in chains]
    rows = {"stimulus": [], "expected": [], "compared": []}
    for cycle in range(cycles):
        stimulus_row, expected_row, compared_row = [], [], []
        for index, chain in enumerate(chains):
            length = len(chain["cells"])
            stimulus_row.append(stimulus[index][cycle])
            if cycle >= length:
                expected_row.append(stimulus[index][cycle - length] ^ int(chain["inverting"]))
                compared_row.append(1)
            else:
                expected_row.append(0)
                compared_row.append(0)
        for key, row in (("stimulus", stimulus_row), ("expected", expected_row),
                         ("compared", compared_row)):
            rows[key].append("".join(str(bit) for bit in reversed(row)))
    for key, lines in rows.items():
        (work / f"{key}.mem").write_text("\n".join(lines) + "\n")

    scan_in = {chain["scan_in"]: index for index, chain in enumerate(chains)}
    scan_out = {chain["scan_out"]: index for index, chain in enumerate(chains)}
    lines = ["module scan_shift_bench;",
             "  reg shift_clock;",
             f"  reg [{count - 1}:0] chain_in;",
             f"  wire [{count - 1}:0] chain_out;",
             f"  reg [{count - 1}:0] stimulus [0:{cycles - 1}];",
             f"  reg [{count - 1}:0] expected [0:{cycles - 1}];",
             f"  reg [{count - 1}:0] compared [0:{cycles - 1}];",
             f"  integer errors [0:{count - 1}];",
             "  integer cycle;",
             "  integer index;"]
    connections = []
    references = {}
    for name in netlist.ports:
        width = ""
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            width = f" [{msb}:{lsb}]"
            for bit in span(msb, lsb):
                references[f"{name}[{bit}]"] = f"{identifier(name)}[{bit}]"
        else:
            references[name] = identifier(name)
        lines.append(f"  wire{width} {identifier(name)};")
        connections.append(f".{identifier(name)}({identifier(name)})")
    for bit in netlist.port_bits("input"):
        if bit in clocks:
            source = "shift_clock"
        elif bit in scan_in:
            source = f"chain_in[{scan_in[bit]}]"
        elif bit in drives:
            source = f"1'b{drives[bit]}"
        elif bit.split("[")[0] in drives:
            source = f"1'b{drives[bit.split('[')[0]]}"
        else:
            source = "1'b0"
        lines.append(f"  assign {references[bit]} = {source};")
    for bit, index in scan_out.items():
        lines.append(f"  assign chain_out[{index}] = {references[bit]};")
    lines.append(f"  {netlist.top} dut ({', '.join(connections)});")
    half = BENCH_PERIOD_NS // 2
    lines += [
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    $readmemb("expected.mem", expected);',
        '    $readmemb("compared.mem", compared);',
        f"    for (index = 0; index < {count}; index = index + 1) errors[index] = 0;",
        "    shift_clock = 1'b0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      chain_in = stimulus[cycle];",
        f"      #{half};",
        f"      for (index = 0; index < {count}; index = index + 1)",
        "        if (compared[cycle][index] && chain_out[index] !== expected[cycle][index])",
        "          errors[index] = errors[index] + 1;",
        "      shift_clock = 1'b1;",
        f"      #{half};",
        "      shift_clock = 1'b0;",
        "    end",
        f"    for (index = 0; index < {count}; index = index + 1)",
        '      $display("chain %0d errors %0d", index, errors[index]);',
        f'    $display("shifted %0d cycles", {cycles});',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "scan_shift_bench.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def run(command, work, timeout, log):
    try:
        with open(work / log, "w") as output:
            result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ReadError(f"{command[0]} timed out after {timeout} s, see {work / log}")
    except OSError as error:
        raise ReadError(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        raise ReadError(f"{command[0]} exited {result.returncode}, see {work / log}")
    return (work / log).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty for the models")
    parser.add_argument("--clock", nargs="+", required=True, help="ports that carry the shift clock")
    parser.add_argument("--drive", nargs="*", default=[], help="PORT=0|1, other inputs are held low")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--spares", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--json")
    options = parser.parse_args()

    try:
        for path in [options.netlist, options.chains, *options.lef, *options.liberty]:
            if not Path(path).is_file():
                raise ReadError(f"missing input {path}")
        drives = {}
        for text in options.drive:
            name, _, value = text.partition("=")
            if value not in ("0", "1"):
                raise ReadError(f"drive '{text}' is not PORT=0 or PORT=1")
            drives[name] = value
        masters = read_lef(options.lef)[0]
        netlist = Netlist(options.netlist)
        chains = read_chains(options.chains)
        inputs = set(netlist.port_bits("input"))
        for clock in options.clock:
            if clock not in inputs:
                raise ReadError(f"clock {clock} is no input port of {netlist.top}")

        # structure first, since a miswired chain would only show as noise
        faults = check_structure(netlist, masters, chains, options.spares)
        if faults:
            for fault in faults:
                print(f"scan_shift_sim: MISS: {fault}")
            print("scan_shift_sim: FAIL")
            return 1
        for chain in chains:
            print(f"{chain['name']}: {chain['scan_in']} to {chain['scan_out']}, "
                  f"{len(chain['cells'])} flops, {'inverting' if chain['inverting'] else 'true'}")
        off_chains = spares_off_chains(netlist, masters, options.spares)
        if options.spares:
            print(f"spare flops off the chains: {off_chains['count']}, clocked: "
                  f"{' '.join(off_chains['clocked']) or 'none'}")

        work = Path(options.work).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        models = write_cell_models(netlist, masters, options.liberty, options.yosys, work)
        cycles = max(len(chain["cells"]) for chain in chains) + options.extra_cycles
        bench = write_bench(netlist, chains, set(options.clock), drives, cycles, options.seed, work)

        command = [options.verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-j", str(options.threads), "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_bench",
                   # a few thousand cycles run in no time, while optimizing the model takes minutes
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--Mdir", "obj", str(bench), str(Path(options.netlist).resolve()),
                   *[str(model) for model in models]]
        run(command, work, options.timeout, "build.log")
        output = run([str(work / "obj" / "Vscan_shift_bench"), "+verilator+rand+reset+2",
                      f"+verilator+seed+{options.seed}"], work, options.timeout, "run.log")
    except (ReadError, OSError, ValueError) as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1

    errors = {int(index): int(count)
              for index, count in re.findall(r"^chain (\d+) errors (\d+)$", output, flags=re.M)}
    finished = re.search(rf"^shifted {cycles} cycles$", output, flags=re.M)
    misses = []
    if not finished or sorted(errors) != list(range(len(chains))):
        misses.append(f"the simulation did not report every chain, see {work / 'run.log'}")
    figures = {"cycles": cycles, "seed": options.seed, "chains": []}
    if options.spares:
        figures["spares_off_chains"] = off_chains
    for index, chain in enumerate(chains):
        count = errors.get(index)
        figures["chains"].append({"name": chain["name"], "length": len(chain["cells"]),
                                  "inverting": chain["inverting"], "mismatches": count})
        compared = cycles - len(chain["cells"])
        if count:
            misses.append(f"{chain['name']}: {count} of {compared} bits wrong at {chain['scan_out']}")
        elif count == 0:
            print(f"{chain['name']}: {compared} bits out after {len(chain['cells'])} shifts, all right")
    figures["misses"] = misses
    figures["pass"] = not misses
    if options.json:
        Path(options.json).parent.mkdir(parents=True, exist_ok=True)
        Path(options.json).write_text(json.dumps(figures, indent=2) + "\n")
    for miss in misses:
        print(f"scan_shift_sim: MISS: {miss}")
    print("scan_shift_sim: " + ("PASS" if not misses else "FAIL"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
