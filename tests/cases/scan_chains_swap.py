#!/usr/bin/env python3
# --------------------------------------------------------------------
# scan_chains_swap.py
# Chain file with two flops of chain 0 swapped
# --------------------------------------------------------------------

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()

# positions 1 and 2 of the first chain
chain = -1
places = []
for number, line in enumerate(lines):
    if line.startswith("chain "):
        chain += 1
    elif chain == 0 and line.split()[:1] in (["1"], ["2"]):
        places.append(number)
if len(places) != 2:
    sys.exit(f"{source}: chain 0 has fewer than three flops")

first, second = [lines[number].split() for number in places]
lines[places[0]] = " ".join(first[:2] + second[2:])
lines[places[1]] = " ".join(second[:2] + first[2:])
with open(target, "w") as stream:
    stream.write("\n".join(lines) + "\n")
