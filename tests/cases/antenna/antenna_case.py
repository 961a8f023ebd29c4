#!/usr/bin/env python3
"""Antenna cases for the strict antenna measure.

Writes small layouts in the kit's layer numbers. In each, a transistor gate
of 0.5 x 0.5 um is joined through a poly contact to a Metal1 wire 1 um wide.
In 'bare' the wire is 100 um long, a cumulative Metal1 ratio of 400 against
the kit's limit of 200, and nothing else is on the net, so the measure must
fail. In 'protected' a diffusion of 1 x 1 um, contacted to the same wire,
protects the gate, so the measure must pass. 'marginal' (52.5 um, ratio 210)
must pass and 'over' (57.5 um, ratio 230) must fail, on either side of the
ratio of 220 that may stand.

Usage: antenna_case.py OUT_DIR
"""

import pathlib
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
TOP = "antenna_case"


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write(path, protected, length=100.0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(TOP)
    # Gate: poly across an active area, the poly running on to the field
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(cell, layout, GATPOLY, 0.75, -0.3, 1.25, 2.0)
    # Poly contact on the field and the long Metal1 wire above it
    box(cell, layout, CONT, 0.91, 1.5, 1.09, 1.68)
    box(cell, layout, METAL1, 0.5, 1.0, 0.5 + length, 2.0)
    if protected:
        # Diffusion diode at the wire's far end, contacted to it
        box(cell, layout, ACTIV, 99.0, 1.0, 100.0, 2.0)
        box(cell, layout, CONT, 99.41, 1.41, 99.59, 1.59)
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_case.py OUT_DIR")
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "bare.gds", protected=False)
    write(out / "protected.gds", protected=True)
    write(out / "marginal.gds", protected=False, length=52.5)
    write(out / "over.gds", protected=False, length=57.5)


if __name__ == "__main__":
    main()
