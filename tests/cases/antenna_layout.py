# ----------------------------------------------------------------------------
# antenna_layout.py   Small layouts for the strict antenna check
# ----------------------------------------------------------------------------
"""Writes three GDS files into the folder given, each an inverter whose input
carries a 200 um by 0.4 um Metal2 wire (ratio about 330 against 200):

  antenna_bare.gds    no diode, must fail
  antenna_low.gds     a diode joined to the wire on Metal2, must pass
  antenna_high.gds    a diode joined only through Metal3, must fail

The cells are read from the kit's standard-cell GDS where it lies.

Usage: antenna_layout.py OUT_DIR
"""

import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref",
                       "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def via1(cell, layout, x, y):
    box(cell, layout, METAL1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def via2(cell, layout, x, y):
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL3, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def build(kind, path):
    layout = db.Layout()
    layout.read(KIT_GDS)
    layout.dbu = 0.001
    top = layout.create_cell("antenna_" + kind)

    inverter = layout.cell("sg13g2_inv_1").cell_index()
    top.insert(db.DCellInstArray(inverter, db.DTrans(0, 0)))

    # Inverter input at (0.47, 1.68), wire running up along x = 0.47
    via1(top, layout, 0.47, 1.68)
    box(top, layout, METAL2, 0.27, 1.53, 0.67, 201.53)

    if kind == "low":
        diode = layout.cell("sg13g2_antennanp").cell_index()
        top.insert(db.DCellInstArray(diode, db.DTrans(10.0, 0)))
        via1(top, layout, 10.5, 1.9)
        box(top, layout, METAL2, 0.27, 1.75, 10.65, 2.05)
    elif kind == "high":
        diode = layout.cell("sg13g2_antennanp").cell_index()
        top.insert(db.DCellInstArray(diode, db.DTrans(10.0, 0)))
        via1(top, layout, 10.5, 1.9)
        via2(top, layout, 10.5, 1.9)
        via2(top, layout, 0.47, 3.0)
        box(top, layout, METAL3, 0.32, 1.75, 10.65, 3.15)

    top_index = top.cell_index()
    keep = set(layout.cell(top_index).called_cells()) | {top_index}
    for index in [c.cell_index() for c in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for kind in ("bare", "low", "high"):
        build(kind, os.path.join(out_dir, "antenna_%s.gds" % kind))


if __name__ == "__main__":
    main()
