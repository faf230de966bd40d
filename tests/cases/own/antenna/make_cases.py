#!/usr/bin/env python3
"""Writes the antenna cases: one transistor gate and a long Metal2 wire.

Generated at test time (no layout file is committed). Layers are the kit's
drawing layers: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0,
Via1 19/0, Via2 29/0, Metal3 30/0. The gate is 0.2 x 1.0 um (0.2 um2), the
Metal2 wire 0.2 x 300 um (60 um2, a ratio of about 300).

  bare.gds     no diode: over the ratio under both decks
  high.gds     a diode that only Metal3 joins: the kit's deck counts it,
               the stricter deck does not, so Metal1 and Metal2 are over
  low.gds      a diode beside the gate joined through Metal1: within the
               ratio under both decks
"""
import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0), (29, 0), (30, 0))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    # transistor: Activ 2.0 x 1.0, GatPoly crossing it, poly pad to the south
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -1.0, 1.1, 1.3)
    box(top, layout, GATPOLY, 0.8, -1.4, 1.2, -0.9)
    box(top, layout, CONT, 0.91, -1.29, 1.09, -1.11)
    box(top, layout, METAL1, 0.7, -1.5, 1.3, -0.9)
    box(top, layout, VIA1, 0.91, -1.29, 1.09, -1.11)
    # long Metal2 wire
    box(top, layout, METAL2, 0.9, -1.3, 300.9, -1.1)
    if diode == "high":
        # diode at the wire's far end, joined to it through Metal3 only
        box(top, layout, ACTIV, 310.0, -2.0, 311.0, -1.0)
        box(top, layout, CONT, 310.41, -1.59, 310.59, -1.41)
        box(top, layout, METAL1, 310.2, -1.8, 310.8, -1.2)
        box(top, layout, VIA1, 310.41, -1.59, 310.59, -1.41)
        box(top, layout, METAL2, 310.2, -1.8, 310.8, -1.2)
        box(top, layout, VIA2, 310.41, -1.59, 310.59, -1.41)
        box(top, layout, METAL3, 300.0, -1.8, 310.8, -1.0)
        box(top, layout, VIA2, 300.61, -1.29, 300.79, -1.11)
    elif diode == "low":
        # diode beside the gate, joined by its Metal1 pad
        box(top, layout, ACTIV, -1.5, -2.0, -0.5, -1.0)
        box(top, layout, CONT, -1.09, -1.59, -0.91, -1.41)
        box(top, layout, METAL1, -1.3, -1.8, 1.3, -1.2)
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("bare", "high", "low"):
        write(folder / f"{name}.gds", name)


if __name__ == "__main__":
    main()
