#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# outline and pins of one macro; obstructions are left out, since routing moves them
def read_abstract(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise InputError(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise InputError(f"{path}: MACRO {macro} has no SIZE")
    outline = (float(size.group(1)), float(size.group(2)))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, lines = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", lines)
        use = re.search(r"USE\s+(\w+)", lines)
        shapes = []
        layer = None
        for line in lines.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise InputError(f"{path}: pin {name}: cannot parse '{line.strip()}'")
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise InputError(f"{path}: MACRO {macro} has no pins")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description="compare the outline and pins of two abstracts")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="link_sync")
    options = parser.parse_args()

    try:
        reference_outline, reference_pins = read_abstract(options.reference, options.macro)
        outline, pins = read_abstract(options.candidate, options.macro)
    except (InputError, OSError, ValueError) as error:
        print(f"lef_compare: FAIL: {error}")
        return 1

    faults = []
    if outline != reference_outline:
        faults.append(f"outline {outline[0]:g} x {outline[1]:g} um, reference {reference_outline[0]:g} x "
                      f"{reference_outline[1]:g} um")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            faults.append(f"pin {name}: {pins[name]} against {reference_pins[name]}")

    print(f"outline {outline[0]:g} x {outline[1]:g} um, {len(pins)} pins against {len(reference_pins)}")
    for fault in faults[:20]:
        print(f"lef_compare: DIFFERS: {fault}")
    if len(faults) > 20:
        print(f"lef_compare: and {len(faults) - 20} more differences")
    print("lef_compare: " + ("PASS" if not faults else "FAIL"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
