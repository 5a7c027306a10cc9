#!/usr/bin/env python3
"""Writes a layout holding one M2 square of 18 by 18 nm, below the kit's least M2 area, and its marker."""

import sys

import klayout.db as db

gds, markers = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("small_m2")
m2 = layout.layer(20, 0)
top.shapes(m2).insert(db.DBox(10.0, 10.0, 10.018, 10.018))
layout.write(gds)
with open(markers, "w") as out:
    out.write("M2.A.1 10.0 10.0 10.018 10.018\n")
