#!/usr/bin/env python3
# --------------------------------------------------------------------
# gds_m8_shape.py
# Tiny GDS with one M8 shape
# --------------------------------------------------------------------

import sys

import klayout.db as kdb

M7 = (70, 0)
M8 = (80, 0)

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("m8_shape")
top.shapes(layout.layer(*M7)).insert(kdb.DBox(0, 0, 2, 0.5))

# pass "clean" to leave the M8 shape out
if len(sys.argv) < 3 or sys.argv[2] != "clean":
    top.shapes(layout.layer(*M8)).insert(kdb.DBox(0, 1, 2, 1.5))

layout.write(sys.argv[1])
