# --------------------------------------------------------------------
# scan_chains.py
# Reader of the scan chain description file
# --------------------------------------------------------------------

import re


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index, clock, length, scan_in, scan_out, out_parity):
        self.index = index
        self.clock = clock
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.out_parity = out_parity
        self.flops = []
        self.parities = []


def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) (\S+) (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) ([01])$")
    entry = re.compile(r"^(\d+) ([01]) (\S+)$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = header.match(line)
            if match:
                index, clock, length, scan_in, scan_out, parity = match.groups()
                chains.append(Chain(int(index), clock, int(length), scan_in, scan_out, int(parity)))
                continue
            match = entry.match(line)
            if not match or not chains:
                raise ChainError(f"{path}:{number}: cannot read '{line}'")
            position, parity, name = match.groups()
            chain = chains[-1]
            if int(position) != len(chain.flops):
                raise ChainError(f"{path}:{number}: position {position} out of order in chain {chain.index}")
            chain.flops.append(name)
            chain.parities.append(int(parity))

    if not chains:
        raise ChainError(f"{path}: no chain")
    seen = set()
    for chain in chains:
        if chain.index in seen:
            raise ChainError(f"{path}: chain {chain.index} given twice")
        seen.add(chain.index)
        if chain.length != len(chain.flops):
            raise ChainError(f"{path}: chain {chain.index} states {chain.length} flops, lists {len(chain.flops)}")
        if chain.scan_in != f"scan_in[{chain.index}]" or chain.scan_out != f"scan_out[{chain.index}]":
            raise ChainError(f"{path}: chain {chain.index} uses {chain.scan_in} and {chain.scan_out}")
    names = [name for chain in chains for name in chain.flops]
    if len(names) != len(set(names)):
        raise ChainError(f"{path}: a flop stands in more than one place")
    return chains


def verilog_name(name):
    # OpenDB escapes brackets in flat names (stage\[0\]); Verilog wants
    # the whole name escaped instead.
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "
