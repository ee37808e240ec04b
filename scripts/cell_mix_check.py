#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from layout_files import ReadError, def_statements, leaf_name, read_lef

# fill, decap and taps are not counted as cells
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

# hold repair names each buffer it inserts hold<N>, and no other step takes that
# name (port, setup, design and tree buffers are input*, output*, rebuffer*,
# split*, wire*, max_length*, load_slew*, fanout*, clkbuf* and so on), so other
# buffers are not counted. delay cells (HB*) serve hold alone and count under any name
HOLD_NAME = r"hold\d+"
BUFFER_MASTER = r"(BUF|HB)\w*"
DELAY_MASTER = r"HB\w*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-name", default=HOLD_NAME,
                        help="regular expression for the leaf name of a repair's hold buffer")
    parser.add_argument("--slvt-suffix", default="_SL")
    parser.add_argument("--hold-limit", type=float, default=10.0, help="percent of cell area")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--json")
    options = parser.parse_args()

    hold_name = re.compile(options.hold_name)
    buffer_master = re.compile(BUFFER_MASTER)
    delay_master = re.compile(DELAY_MASTER)
    try:
        for path in [options.def_file, *options.lef]:
            if not Path(path).is_file():
                raise ReadError(f"missing input {path}")
        masters, _, _, _ = read_lef(options.lef)

        cells = 0
        cell_area = 0.0
        hold_cells = 0
        hold_area = 0.0
        slvt_cells = 0
        slvt_area = 0.0
        macros = 0
        physical = 0
        components = 0
        for section, tokens in def_statements(options.def_file, ("COMPONENTS",)):
            if section != "COMPONENTS" or tokens == ["END"]:
                continue
            if len(tokens) < 3:
                raise ReadError(f"{options.def_file}: short component {' '.join(tokens)}")
            components += 1
            name = tokens[1]
            master_name = tokens[2].rstrip(";")
            master = masters.get(master_name)
            if master is None:
                raise ReadError(f"{name}: master {master_name} is in no LEF given")
            if not master["class"].startswith("CORE"):
                macros += 1
                continue
            if master["class"].startswith(PHYSICAL_CLASSES):
                physical += 1
                continue
            area = master["width"] * master["height"]
            cells += 1
            cell_area += area
            is_buffer = buffer_master.fullmatch(master_name)
            if delay_master.fullmatch(master_name) or (
                    is_buffer and hold_name.fullmatch(leaf_name(name))):
                hold_cells += 1
                hold_area += area
            if master_name.endswith(options.slvt_suffix):
                slvt_cells += 1
                slvt_area += area
        if components == 0:
            raise ReadError(f"{options.def_file}: no COMPONENTS section")
        if cells == 0:
            raise ReadError(f"{options.def_file}: no standard cells")
    except (ReadError, OSError) as error:
        print(f"cell_mix_check: FAIL: {error}")
        return 1

    hold_pct = 100.0 * hold_area / cell_area
    slvt_pct = 100.0 * slvt_cells / cells
    figures = {
        "cells": cells,
        "cell_area_um2": round(cell_area, 3),
        "macros": macros,
        "physical_only": physical,
        "hold_buffers": hold_cells,
        "hold_area_um2": round(hold_area, 3),
        "hold_area_pct": round(hold_pct, 2),
        "slvt_cells": slvt_cells,
        "slvt_cells_pct": round(slvt_pct, 2),
        "slvt_area_pct": round(100.0 * slvt_area / cell_area, 2),
        "hold_limit_pct": options.hold_limit,
        "slvt_limit_pct": options.slvt_limit,
    }
    misses = []
    if hold_pct >= options.hold_limit:
        misses.append(f"hold buffers {hold_pct:.2f}% of cell area, limit under {options.hold_limit:g}%")
    if slvt_pct >= options.slvt_limit:
        misses.append(f"SLVT {slvt_pct:.2f}% of cells, limit under {options.slvt_limit:g}%")
    figures["misses"] = misses
    figures["pass"] = not misses
    if options.json:
        Path(options.json).parent.mkdir(parents=True, exist_ok=True)
        Path(options.json).write_text(json.dumps(figures, indent=2) + "\n")

    print(f"cells {cells}, {cell_area:.1f} um2 (fill, decap and taps left out)")
    print(f"hold buffers {hold_cells}, {hold_area:.1f} um2, {hold_pct:.2f}% of cell area")
    print(f"SLVT cells {slvt_cells}, {slvt_pct:.2f}% of cells")
    for miss in misses:
        print(f"cell_mix_check: MISS: {miss}")
    print("cell_mix_check: " + ("PASS" if not misses else "FAIL"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
