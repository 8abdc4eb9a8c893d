import sys

import klayout.db as db

# A bad input for the strict antenna check: one gate of 0.13 x 1.0 um under
# a 100 x 100 um Metal1 plate, joined through one poly contact, with no
# diode. Its Metal1 ratio is about 77,000 against the kit's 200.
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "antenna_bad")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.935, -0.5, 1.065, 3.0)
box(GATPOLY, 0.75, 3.0, 1.25, 3.5)
box(CONT, 0.92, 3.16, 1.08, 3.32)
box(METAL1, 0.0, 3.0, 100.0, 103.0)
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
