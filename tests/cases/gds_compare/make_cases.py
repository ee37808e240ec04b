#!/usr/bin/env python3
"""Write the GDS inputs of tests/test_gds_compare.py into a folder.

Every file written here is generated at test time, so none is committed.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

M1 = (19, 0)
M2 = (20, 0)
M2_PIN = (20, 251)
M3 = (30, 0)
M5 = (50, 0)


def build(top_name="link_sync", dbu=0.00025, m3_shift=0.0, m5_extra=False, label_shift=0.0, flat=False,
          empty_path=False, ghost_shift=None, extra_top=False):
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell(top_name)

    buffer = layout.create_cell("BUFx2_ASAP7_75t_R")
    buffer.shapes(layout.layer(*M1)).insert(db.DBox(0.0, 0.0, 0.018, 0.27))
    buffer.shapes(layout.layer(*M1)).insert(db.DPolygon([db.DPoint(0.054, 0.0), db.DPoint(0.072, 0.0),
                                                         db.DPoint(0.072, 0.216), db.DPoint(0.054, 0.234)]))
    buffer.shapes(layout.layer(*M2_PIN)).insert(db.DBox(0.0, 0.09, 0.072, 0.108))
    buffer.shapes(layout.layer(*M2_PIN)).insert(db.DText("A", db.DTrans(0.036, 0.099)))
    for x, rotation in ((1.0, 0), (2.0, 0), (3.0, 2)):
        top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(rotation, False, x, 1.0)))

    top.shapes(layout.layer(*M2)).insert(db.DBox(0.5, 2.0, 4.0, 2.018))
    top.shapes(layout.layer(*M2_PIN)).insert(db.DText("east_data[0]", db.DTrans(4.0 + label_shift, 2.009)))
    top.shapes(layout.layer(*M3)).insert(db.DPath([db.DPoint(1.0 + m3_shift, 0.5), db.DPoint(1.0 + m3_shift, 3.0)],
                                                  0.024))
    top.shapes(layout.layer(*M5)).insert(db.DBox(0.0, 4.0, 5.0, 4.048))
    if m5_extra:
        top.shapes(layout.layer(*M5)).insert(db.DBox(0.0, 4.5, 5.0, 4.548))
    if empty_path:
        top.shapes(layout.layer(*M3)).insert(db.DPath([db.DPoint(2.0, 0.5), db.DPoint(2.0, 3.0)], 0.0))

    if ghost_shift is not None:
        macro = layout.create_cell("fakeram7_256x32")
        macro.ghost_cell = True
        top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(6.0 + ghost_shift, 0.0)))
    if extra_top:
        spare = layout.create_cell("spare_block")
        spare.shapes(layout.layer(*M1)).insert(db.DBox(0.0, 0.0, 0.018, 0.27))
    if flat:
        top.flatten(True)
    return layout


CASES = {
    "base": {},
    "same": {},
    "dated": {},
    "flat": {"flat": True},
    "coarse": {"dbu": 0.0005},
    "m3_moved": {"m3_shift": 0.144},
    "m5_changed": {"m3_shift": 0.144, "m5_extra": True},
    "label_moved": {"label_shift": 0.5},
    "other_top": {"top_name": "link_sync_spare"},
    "two_tops": {"extra_top": True},
    "empty_path": {"empty_path": True},
    "ghost": {"ghost_shift": 0.0},
    "ghost_same": {"ghost_shift": 0.0},
    "ghost_moved": {"ghost_shift": 1.0},
}


def main():
    parser = argparse.ArgumentParser(description="write the GDS cases of the layout comparison")
    parser.add_argument("folder")
    options = parser.parse_args()

    folder = Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, settings in CASES.items():
        # only the dated copy carries the clock time, the others zero dates
        save = db.SaveLayoutOptions()
        save.gds2_write_timestamps = name == "dated"
        build(**settings).write(str(folder / f"{name}.gds"), save)
    (folder / "not_gds.gds").write_text("link_sync\n")
    print(f"wrote {len(CASES) + 1} cases to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
