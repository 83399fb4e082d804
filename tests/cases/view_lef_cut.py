#!/usr/bin/env python3
# --------------------------------------------------------------------
# view_lef_cut.py
# Abstract cut off inside a pin
# --------------------------------------------------------------------

import sys

with open(sys.argv[1]) as lef:
    lines = lef.readlines()

# Cut after the first RECT of the hundredth pin, as a write that stopped
# part way would leave it.
pins = [number for number, line in enumerate(lines) if line.lstrip().startswith("PIN ")]
start = pins[99]
cut = next(number for number in range(start, len(lines)) if "RECT" in lines[number])
with open(sys.argv[2], "w") as lef:
    lef.writelines(lines[:cut + 1])
