"""Write the small layouts on which the strict antenna check is seen to fail
and to pass (tests/flow/antenna_strict.py).

Each layout is one transistor gate of 0.2 um2 on IHP SG13G2's drawing
layers, with a Metal1 wire of 50 um2 on it (a ratio of 250 against the
rule's 200). The cases differ only in the diode:

  gate_wire        no diode                              must fail on Metal1
  diode_metal1     a diode joined to the wire on Metal1  must pass
  diode_metal2     a diode joined to it only by Metal2   must fail on Metal1

The last case is the one that the kit's own antenna deck passes, since it
counts a diode that only a higher metal joins.

Usage: gen_antenna_cases.py OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def gate_with_wire(layout, cell):
    # Transistor: active 2 x 1 um, gate 0.2 um long across it.
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.9, -0.3, 1.1, 2.0)
    # Poly pad and its contact, above the active area.
    box(cell, layout, GATPOLY, 0.8, 2.0, 1.2, 2.5)
    box(cell, layout, CONT, 0.92, 2.17, 1.08, 2.33)
    # Metal1: 0.5 um wide, 100 um long, from the contact to the east.
    box(cell, layout, METAL1, 0.75, 2.0, 100.75, 2.5)


def diode(layout, cell, x):
    # Diffusion of 4 um2 with one contact and a Metal1 pad over it.
    box(cell, layout, ACTIV, x, 5.0, x + 2.0, 7.0)
    box(cell, layout, CONT, x + 0.92, 5.92, x + 1.08, 6.08)
    box(cell, layout, METAL1, x + 0.75, 5.75, x + 1.25, 6.25)


def write(folder, name, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    gate_with_wire(layout, cell)
    build(layout, cell)
    layout.write(os.path.join(folder, f"{name}.gds"))


def no_diode(layout, cell):
    pass


def diode_metal1(layout, cell):
    diode(layout, cell, 98.0)
    # Metal1 from the diode's pad down to the wire.
    box(cell, layout, METAL1, 98.75, 2.0, 99.25, 6.25)


def diode_metal2(layout, cell):
    diode(layout, cell, 98.0)
    # Via1 on the diode's pad and on the wire's end, joined by Metal2.
    box(cell, layout, VIA1, 98.905, 5.905, 99.095, 6.095)
    box(cell, layout, VIA1, 98.905, 2.155, 99.095, 2.345)
    box(cell, layout, METAL2, 98.75, 2.0, 99.25, 6.25)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "gate_wire", no_diode)
    write(folder, "diode_metal1", diode_metal1)
    write(folder, "diode_metal2", diode_metal2)


if __name__ == "__main__":
    main()
