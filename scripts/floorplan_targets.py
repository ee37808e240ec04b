#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from layout_files import ReadError, def_statements, read_lef

# the floorplan stage's line, or report_design_area's
UTILIZATION = re.compile(r"utilization\s+(\d+(?:\.\d+)?)\s*%|(\d+(?:\.\d+)?)\s*%\s+utilization")

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD")
SUPPLY_USES = ("POWER", "GROUND")


def read_utilization(path):
    with open(path) as report:
        for line in report:
            match = UTILIZATION.search(line)
            if match:
                return float(match.group(1) or match.group(2)), line.strip()
    raise ReadError(f"{path}: no utilization figure")


# layers of the wiring from '+ ROUTED' and its kin up to the next '+'
def route_layers(tokens, start, vias, path, net):
    layers = set()
    index = start
    expect_layer = True
    while index < len(tokens):
        token = tokens[index].rstrip(";")
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE"):
            index += 3
            continue
        if token in ("+", ""):
            break
        if token in ROUTE_STARTS:
            expect_layer = True
            if token == "SHIELD":
                index += 1
            index += 1
            continue
        if expect_layer:
            layers.add(token)
            expect_layer = False
            index += 1
            continue
        if token == "(":
            index = tokens.index(")", index) + 1
            continue
        if token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            continue
        if token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 2
            continue
        if token == "TAPER" or re.fullmatch(r"-?\d+(\.\d+)?", token):
            index += 1
            continue
        if token not in vias:
            raise ReadError(f"{path}: net {net}: '{token}' is neither a via nor a wiring keyword")
        layers |= vias[token]
        index += 1
    return layers, index


def signal_layers(def_path, lef_vias):
    vias = {name: set(layers) for name, layers in lef_vias.items()}
    found = {}
    pins = 0
    nets = 0
    for section, tokens in def_statements(def_path, ("VIAS", "PINS", "NETS", "SPECIALNETS")):
        if section is None or tokens == ["END"]:
            continue
        name = tokens[1]
        if section == "VIAS":
            layers = set()
            for index, token in enumerate(tokens[:-1]):
                if token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    layers.add(tokens[index + 1])
                if token == "LAYERS" and tokens[index - 1] == "+":
                    layers.update(tokens[index + 1:index + 4])
            if not layers:
                raise ReadError(f"{def_path}: via {name} names no layer")
            vias[name] = layers
            continue
        use = "SIGNAL"
        for index, token in enumerate(tokens[:-1]):
            if token == "USE" and tokens[index - 1] == "+":
                use = tokens[index + 1].rstrip(";")
        if use in SUPPLY_USES:
            continue
        if section == "PINS":
            pins += 1
            for index, token in enumerate(tokens[:-1]):
                if token in ("LAYER", "POLYGON") and tokens[index - 1] == "+":
                    found.setdefault(tokens[index + 1], []).append(f"pin {name}")
                if token == "VIA" and tokens[index - 1] == "+":
                    if tokens[index + 1] not in vias:
                        raise ReadError(f"{def_path}: pin {name}: unknown via {tokens[index + 1]}")
                    for layer in vias[tokens[index + 1]]:
                        found.setdefault(layer, []).append(f"pin {name}")
            continue
        nets += 1
        index = 0
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_STARTS:
                layers, index = route_layers(tokens, index + 1, vias, def_path, name)
                for layer in layers:
                    found.setdefault(layer, []).append(f"net {name}")
                continue
            if tokens[index] == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
                found.setdefault(tokens[index + 2], []).append(f"net {name}")
            index += 1
    return found, pins, nets


def read_outline(def_path):
    units = None
    for section, tokens in def_statements(def_path, ()):
        if section is not None:
            continue
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(tokens[3])
        if tokens[0] == "DIEAREA":
            if units is None:
                raise ReadError(f"{def_path}: DIEAREA ahead of UNITS")
            numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+(\.\d+)?", token)]
            if len(numbers) < 4 or len(numbers) % 2:
                raise ReadError(f"{def_path}: bad DIEAREA")
            xs = numbers[0::2]
            ys = numbers[1::2]
            return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
    raise ReadError(f"{def_path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-report", help="the floorplan stage's log or report")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--utilization", type=float, default=46.0, help="percent")
    parser.add_argument("--utilization-tolerance", type=float, default=0.5, help="percentage points")
    parser.add_argument("--aspect", type=float, default=1.4, help="height over width")
    parser.add_argument("--aspect-tolerance", type=float, default=0.014)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size in um")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--json")
    options = parser.parse_args()

    misses = []
    figures = {}
    try:
        for path in [options.def_file, *options.lef]:
            if not Path(path).is_file():
                raise ReadError(f"missing input {path}")
        _, layers, routing_layers, lef_vias = read_lef(options.lef)
        if options.top_layer not in routing_layers:
            raise ReadError(f"{options.top_layer} is no routing layer of the LEF")
        allowed = routing_layers[:routing_layers.index(options.top_layer) + 1]

        # starting utilization
        if options.floorplan_report is None:
            raise ReadError("--floorplan-report is needed for the starting utilization")
        utilization, line = read_utilization(options.floorplan_report)
        figures["utilization_pct"] = utilization
        print(f"starting utilization {utilization:g}% ({line})")
        if abs(utilization - options.utilization) > options.utilization_tolerance:
            misses.append(f"starting utilization {utilization:g}%, target {options.utilization:g} "
                          f"+/- {options.utilization_tolerance:g}")

        # outline
        width, height = read_outline(options.def_file)
        aspect = height / width
        figures.update({"die_width_um": width, "die_height_um": height, "aspect": round(aspect, 4)})
        print(f"outline {width:.3f} x {height:.3f} um, height over width {aspect:.3f}")
        if options.outline:
            frozen_width, frozen_height = options.outline
            if abs(width - frozen_width) > 0.001 or abs(height - frozen_height) > 0.001:
                misses.append(f"outline {width:.3f} x {height:.3f} um, frozen at "
                              f"{frozen_width:g} x {frozen_height:g} um")
        if abs(aspect - options.aspect) > options.aspect_tolerance:
            misses.append(f"outline height over width {aspect:.3f}, target {options.aspect:g} "
                          f"+/- {options.aspect_tolerance:g}")

        # signal layers
        found, pins, nets = signal_layers(options.def_file, lef_vias)
        if pins == 0 and nets == 0:
            raise ReadError(f"{options.def_file}: no signal pins or nets")
        unknown = sorted(set(found) - set(layers))
        if unknown:
            raise ReadError(f"{options.def_file}: layers {', '.join(unknown)} are in no LEF given")
        used = [layer for layer in routing_layers if layer in found]
        figures.update({"signal_pins": pins, "signal_nets": nets, "signal_layers": used})
        print(f"{nets} signal nets and {pins} pins on {', '.join(used) or 'no layer'}")
        for layer in used:
            if layer not in allowed:
                examples = ", ".join(found[layer][:3])
                misses.append(f"{len(found[layer])} signal nets or pins on {layer}, above "
                              f"{options.top_layer} (first: {examples})")
    except (ReadError, OSError, ValueError) as error:
        print(f"floorplan_targets: FAIL: {error}")
        return 1

    figures["misses"] = misses
    figures["pass"] = not misses
    if options.json:
        Path(options.json).parent.mkdir(parents=True, exist_ok=True)
        Path(options.json).write_text(json.dumps(figures, indent=2) + "\n")
    for miss in misses:
        print(f"floorplan_targets: MISS: {miss}")
    print("floorplan_targets: " + ("PASS" if not misses else "FAIL"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
