#!/usr/bin/env python3
"""Bad layout for the TopMetal2 spacing check: one pair of wide lines too close over a long run."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("tm2_close_lines"))
metal = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


# Too close: 10 um lines 3 um apart over 100 um
line(0, 0, 10, 100)
line(0, 13, 10, 100)

# Legal: 10 um lines 6 um apart over 100 um
line(200, 0, 10, 100)
line(200, 16, 10, 100)

# Legal: 3 um apart but side by side for only 40 um
line(400, 0, 10, 100)
line(460, 13, 10, 100)

# Legal: two 4 um lines 3 um apart
line(600, 0, 4, 100)
line(600, 7, 4, 100)

layout.write(sys.argv[1])
