#!/usr/bin/env python3
"""Writes the deck window cases: a macro with fill, and the top's wiring.

Generated at test time (no layout file is committed). Layers are the kit's:
Metal1 8/0, Metal1 filler 8/22, TopMetal2 134/0, PR boundary 189/0. MACRO is
100 x 100 um (its PR boundary), placed at the origin, with a 1 x 1 um Metal1
filler 1.5 um inside its south edge. The top draws a 0.3 um Metal1 wire
across the macro's south band, as the top's router does where the macro's
abstract leaves the band open, and two 6 um TopMetal2 straps 160 um long.

  bad.gds    the wire 0.3 um from the filler (M1Fil.c, 0.42 um) and the
             straps 3.6 um apart (TM2.bR, 5.0 um beside a line over 5 um)
  good.gds   the wire 0.6 um from the filler and the straps 5.0 um apart
"""
import sys
from pathlib import Path

import klayout.db as db

METAL1, METAL1_FILL, TOPMETAL2, BOUNDARY = (8, 0), (8, 22), (134, 0), (189, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.001
    macro = layout.create_cell("MACRO")
    box(macro, layout, BOUNDARY, 0.0, 0.0, 100.0, 100.0)
    box(macro, layout, METAL1_FILL, 10.0, 1.5, 11.0, 2.5)
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
    wire_top = 1.2 if bad else 0.9
    box(top, layout, METAL1, 5.0, wire_top - 0.3, 20.0, wire_top)
    second = 129.6 if bad else 131.0
    box(top, layout, TOPMETAL2, 120.0, -30.0, 126.0, 130.0)
    box(top, layout, TOPMETAL2, second, -30.0, second + 6.0, 130.0)
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "bad.gds", True)
    write(folder / "good.gds", False)


if __name__ == "__main__":
    main()
