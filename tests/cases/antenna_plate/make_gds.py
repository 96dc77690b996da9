#!/usr/bin/env python3
# One gate under a wide Metal1 plate, for the antenna check's failing case

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fpe")


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top_edge))


# Draw a 0.13 um by 1 um gate, its poly reaching a contact pad, and a 100 um square plate
# on that contact. The plate gives a Metal1 ratio of about 77,000.
draw(1, 0.0, 0.0, 2.0, 1.0)
draw(5, 0.935, -0.3, 1.065, 2.0)
draw(5, 0.7, 2.0, 1.3, 2.6)
draw(6, 0.92, 2.21, 1.08, 2.37)
draw(8, 0.0, 2.0, 100.0, 102.0)
layout.write(sys.argv[1])
print(f"antenna_plate: wrote {sys.argv[1]}")
