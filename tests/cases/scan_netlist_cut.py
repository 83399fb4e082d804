#!/usr/bin/env python3
# --------------------------------------------------------------------
# scan_netlist_cut.py
# Netlist with one scan input of chain 0 rewired
# --------------------------------------------------------------------

import re
import sys

sys.path.insert(0, "scripts")
from scan_chains import read_chains, verilog_name  # noqa: E402

netlist, chains_file, target = sys.argv[1:4]
chain = read_chains(chains_file)[0]
victim = verilog_name(chain.flops[2])
text = open(netlist).read()

# The third flop of chain 0 takes scan_in[0] in place of the flop before it.
pattern = re.compile(r"(\s" + re.escape(victim.strip()) + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + ".SI(scan_in[0])", text, count=1)
if count != 1:
    sys.exit(f"{victim} not found in {netlist}")
with open(target, "w") as stream:
    stream.write(text)
