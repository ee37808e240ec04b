"""Wiring of two routed DEF files compared layer by layer: the masks a metal change touched."""

import argparse
import collections
import hashlib
import json
import re
import sys


def via_layers(def_text_vias):
    layers = {}
    for line in def_text_vias:
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            continue
        name = match.group(1)
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[name] = list(found.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", line)))
    return layers


def tech_via(name):
    # vias of the technology are named VIA<lower><upper>
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        return None
    lower, upper = match.groups()
    return [f"M{lower}", f"V{lower}", f"M{upper}"]


def read_def(path):
    vias = []
    nets = {}
    special = hashlib.sha256()
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("VIAS "):
                section = "vias"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "vias":
                vias.append(line)
            elif section == "special":
                special.update(line.encode())
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                elif current is None:
                    raise ValueError(f"{path}: unparsed line in NETS: {line.strip()}")
                nets[current].append(line.strip())
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return via_layers(vias), nets, special.hexdigest()


def items(lines, vias):
    """Each routing item of a net, keyed by every layer it draws on."""
    by_layer = collections.defaultdict(collections.Counter)
    text = " ".join(lines)
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", text)
    for part in routed[1:]:
        part = re.sub(r"\+ USE \S+|;", "", part).strip()
        if not part:
            continue
        words = part.split()
        layer = words[0]
        via = None
        for word in words[1:]:
            if re.match(r"[A-Za-z]", word) and word not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                via = word
        layers = [layer]
        if via:
            layers = vias.get(via) or tech_via(via)
            if layers is None:
                raise ValueError(f"unknown via {via}")
        for name in layers:
            by_layer[name][part] += 1
    return by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--json")
    parser.add_argument("--allow", nargs="+", help="layers that may change; any other fails")
    args = parser.parse_args()

    try:
        base_vias, base_nets, base_special = read_def(args.base)
        changed_vias, changed_nets, changed_special = read_def(args.changed)
    except (OSError, ValueError) as error:
        print(f"fault: {error}")
        return 1
    vias = {**base_vias, **changed_vias}

    added = sorted(set(changed_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(changed_nets))
    layers = collections.Counter()
    touched = []
    for name in sorted(set(base_nets) | set(changed_nets)):
        before = items(base_nets.get(name, []), vias)
        after = items(changed_nets.get(name, []), vias)
        differs = [layer for layer in sorted(set(before) | set(after)) if before.get(layer) != after.get(layer)]
        pins_before = re.findall(r"\( (\S+ \S+) \)", base_nets.get(name, [""])[0]) if name in base_nets else []
        pins_after = re.findall(r"\( (\S+ \S+) \)", changed_nets.get(name, [""])[0]) if name in changed_nets else []
        if differs or pins_before != pins_after:
            touched.append({"net": name.replace("\\", ""), "layers": differs,
                            "pins_changed": pins_before != pins_after})
            layers.update(differs)

    result = {
        "nets_touched": len(touched),
        "nets_added": [name.replace("\\", "") for name in added],
        "nets_removed": [name.replace("\\", "") for name in removed],
        "layers_changed": dict(sorted(layers.items())),
        "special_nets_unchanged": base_special == changed_special,
        "nets": touched,
    }
    print(f"nets touched: {len(touched)} ({len(added)} added, {len(removed)} removed)")
    print("layers changed: " + (", ".join(f"{layer} ({count} nets)" for layer, count in sorted(layers.items())) or "none"))
    print("supply wiring: " + ("unchanged" if result["special_nets_unchanged"] else "changed"))
    for net in touched[:40]:
        print(f"  {net['net']}: {' '.join(net['layers']) or 'no wire change'}{' (pins changed)' if net['pins_changed'] else ''}")
    outside = sorted(set(layers) - set(args.allow)) if args.allow else []
    result["layers_outside"] = outside
    if args.allow and not result["special_nets_unchanged"]:
        outside.append("supply wiring")
    if args.json:
        with open(args.json, "w") as output:
            json.dump(result, output, indent=1)
    if args.allow:
        for layer in outside:
            if layer == "supply wiring":
                print("fault: supply wiring changed")
                continue
            nets = [net["net"] for net in touched if layer in net["layers"]]
            print(f"fault: {layer} changed on {len(nets)} nets: {' '.join(nets[:10])}")
        print(f"WIRE COMPARE {'FAIL' if outside else 'PASS'}")
        return 1 if outside else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
