#!/usr/bin/env python3
# --------------------------------------------------------------------
# view_gds_m8.py
# Block outline with one M8 shape
# --------------------------------------------------------------------

import re
import sys

import klayout.db as kdb

M7 = (70, 0)
M8 = (80, 0)

out_path, lef_path = sys.argv[1], sys.argv[2]
with open(lef_path) as lef:
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("mau_cluster")
top.shapes(layout.layer(*M7)).insert(kdb.DBox(0, 0, width, height))
top.shapes(layout.layer(*M8)).insert(kdb.DBox(10, 10, 12, 10.5))
layout.write(out_path)
