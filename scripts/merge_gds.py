#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and any LEF the DEF needs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--output", required=True, help="GDS to write")
    arguments = parser.parse_args()

    # the technology's own LEF paths are relative to the flow's folder, so the
    # LEFs are named here by full path; without them the vias are lost.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    # cell abstracts from LEF make way for the real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"merge_gds: {cell.name} has no layout in the given GDS files", file=sys.stderr)
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is placed nowhere", file=sys.stderr)
            errors += 1
    if errors:
        return 1

    merged.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
