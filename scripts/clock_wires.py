#!/usr/bin/env python3
"""Clock wire length by layer and by tree level, from a routed DEF.

Each clock tree is traced from its port through buffers, inverters and clock
gates. A net that reaches a register or memory clock pin is a leaf net; every
other net of the tree is a trunk net. The rule of the plan is that trunk nets
run on M5 and above, apart from the short stubs and via stacks down to the
cells' pins, and that leaf nets are left to the router.

Exits 1 when the trunk nets have less than --trunk-share of their wire on
--trunk-layers, and 2 when the DEF can't be read.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|CKINV|HB)")
OUTPUT_PINS = {"Y", "GCLK", "Q"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class ReadError(Exception):
    pass


def sections(path):
    """Yields the COMPONENTS, PINS and NETS statements of a DEF, one at a time."""
    section = None
    statement = []
    ended = set()
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in ("COMPONENTS", "PINS", "NETS"):
                    section = word
                continue
            if word == "END":
                if statement:
                    raise ReadError(f"{path}: statement in {section} not closed")
                ended.add(section)
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in ended:
            raise ReadError(f"{path}: no complete {needed} section")


def wire_of(routing, micron):
    """Wire length in um by layer, and vias by name, of one net's routing."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"\bRECT\s*\([^)]*\)", "", rest)
        rest = re.sub(r"\b(TAPER|TAPERRULE \S+|STYLE \S+|MASK \S+)\b", "", rest)
        points = POINT.findall(rest)
        last = None
        for x, y in points:
            if last is None:
                if x == "*" or y == "*":
                    raise ReadError(f"route on {layer} starts with '*'")
                last = (int(x), int(y))
                continue
            now = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            lengths[layer] += (abs(now[0] - last[0]) + abs(now[1] - last[1])) / micron
            last = now
        tail = POINT.sub("", rest).split()
        for word in tail:
            if word.startswith("VIA") or word.startswith("via"):
                vias[word] += 1
    return lengths, vias


def read_def(path):
    micron = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                micron = int(match.group(1))
                break
    if micron is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    masters = {}
    clock_ports = []
    nets = {}
    for section, text in sections(path):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if not match:
                raise ReadError(f"unparsed component: {text[:80]}")
            masters[match.group(1)] = match.group(2)
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+ NET (\S+)", text)
            if not match:
                raise ReadError(f"unparsed pin: {text[:80]}")
            if re.match(r"^clk_", match.group(1)):
                clock_ports.append(match.group(2))
        else:
            match = re.match(r"-\s+(\S+)\s+(.*)$", text)
            if not match:
                raise ReadError(f"unparsed net: {text[:80]}")
            name, body = match.groups()
            head, _, routing = body.partition("+ ROUTED")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = {"pins": pins, "routing": routing.rstrip(" ;"),
                          "ndr": "NONDEFAULTRULE" in head}
    if not clock_ports:
        raise ReadError(f"{path}: no clock ports")
    return micron, masters, clock_ports, nets


def trace(masters, clock_ports, nets):
    """Tree level and kind of every clock net, from the ports down."""
    output_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and pin in OUTPUT_PINS:
                output_net[(inst, pin)] = name
    found = {}
    sinks = {}
    frontier = [(port, 0, port) for port in clock_ports]
    while frontier:
        name, level, clock = frontier.pop()
        if name in found:
            continue
        if name not in nets:
            raise ReadError(f"clock net {name} is not in NETS")
        kind = "trunk"
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                raise ReadError(f"net {name}: component {inst} is not in COMPONENTS")
            if pin in OUTPUT_PINS:
                continue
            if CLOCK_CELL.match(master):
                follow = [output_net[key] for key in ((inst, "Y"), (inst, "GCLK")) if key in output_net]
                if not follow:
                    raise ReadError(f"clock cell {inst} ({master}) on {name} drives no net")
                frontier.extend((net, level + 1, clock) for net in follow)
            else:
                kind = "leaf"
                sinks[clock] = sinks.get(clock, 0) + 1
        found[name] = (level, kind, clock)
    return found, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trunk-layers", default="M5,M6,M7")
    parser.add_argument("--trunk-share", type=float, default=0.9,
                        help="least share of trunk wire on the trunk layers")
    parser.add_argument("--json")
    options = parser.parse_args()

    try:
        if not Path(options.def_file).is_file():
            raise ReadError(f"missing input {options.def_file}")
        micron, masters, clock_ports, nets = read_def(options.def_file)
        tree, sinks = trace(masters, clock_ports, nets)
        rows = defaultdict(lambda: {"nets": 0, "ndr": 0, "um": defaultdict(float), "vias": 0})
        for name, (level, kind, clock) in tree.items():
            lengths, vias = wire_of(nets[name]["routing"], micron)
            if not lengths and nets[name]["routing"].strip() == "":
                raise ReadError(f"clock net {name} has no routing")
            for key in ((clock, level, kind), ("all", kind, "")):
                row = rows[key]
                row["nets"] += 1
                row["ndr"] += nets[name]["ndr"]
                row["vias"] += sum(vias.values())
                for layer, um in lengths.items():
                    row["um"][layer] += um
    except (ReadError, OSError, ValueError) as error:
        print(f"clock_wires: FAIL: {error}")
        return 2

    layers = sorted({layer for row in rows.values() for layer in row["um"]}, key=lambda n: (len(n), n))
    print("clock level kind nets ndr " + " ".join(layers) + " total_um vias")
    for key in sorted(k for k in rows if k[0] != "all"):
        row = rows[key]
        print(" ".join(map(str, key)) + f" {row['nets']} {row['ndr']} "
              + " ".join(f"{row['um'].get(layer, 0.0):.1f}" for layer in layers)
              + f" {sum(row['um'].values()):.1f} {row['vias']}")

    print("sinks " + ", ".join(f"{clock} {count}" for clock, count in sorted(sinks.items()))
          + f", {sum(sinks.values())} in all")
    trunk_layers = set(options.trunk_layers.split(","))
    summary = {"sinks": sinks}
    misses = []
    for kind in ("trunk", "leaf"):
        row = rows.get(("all", kind, ""))
        if row is None:
            print(f"clock_wires: FAIL: no {kind} nets found")
            return 2
        total = sum(row["um"].values())
        upper = sum(um for layer, um in row["um"].items() if layer in trunk_layers)
        share = upper / total if total else 0.0
        summary[kind] = {"nets": row["nets"], "ndr_nets": row["ndr"], "wire_um": round(total, 1),
                         "upper_share": round(share, 4), "vias": row["vias"],
                         "by_layer_um": {layer: round(um, 1) for layer, um in sorted(row["um"].items())}}
        print(f"{kind}: {row['nets']} nets ({row['ndr']} with a non-default rule), {total:.1f} um, "
              f"{100 * share:.1f}% on {options.trunk_layers}")
    if summary["trunk"]["upper_share"] < options.trunk_share:
        misses.append(f"trunk nets have {100 * summary['trunk']['upper_share']:.1f}% of their wire on "
                      f"{options.trunk_layers}, at least {100 * options.trunk_share:.0f}% expected")
    if options.json:
        Path(options.json).parent.mkdir(parents=True, exist_ok=True)
        Path(options.json).write_text(json.dumps({"summary": summary, "misses": misses}, indent=2) + "\n")
    for miss in misses:
        print(f"clock_wires: MISS: {miss}")
    print("clock_wires: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
