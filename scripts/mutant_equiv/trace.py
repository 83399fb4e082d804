#!/usr/bin/env python3
# --------------------------------------------------------------------
# trace.py
# Counterexample of the port miter, one line a cycle
# --------------------------------------------------------------------

import argparse
import re

ROW = re.compile(r"^\s+(\d+)\s+\\(\S+)\s+\S+\s+\S+\s+([01xX]+)\s*$")


def read_model(path):
    steps = {}
    found = False
    with open(path) as stream:
        for line in stream:
            if "model found for base case: FAIL" in line:
                found = True
                continue
            row = ROW.match(line) if found else None
            if row:
                steps.setdefault(int(row.group(1)), {})[row.group(2)] = row.group(3)
    return [steps[step] for step in sorted(steps)]


def number(bits):
    return str(int(bits, 2)) if set(bits) <= {"0", "1"} else bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--show", nargs="*", default=[], help="registers to print as well")
    args = parser.parse_args()

    table = read_model(args.log)

    # narrow inputs that are ever nonzero, and registers whose copies part
    inputs = sorted(name for name in table[0] if name.startswith("in_") and len(table[0][name]) <= 16
                    and any("1" in row[name] for row in table))
    parted = sorted({name[5:] for row in table for name in row if name.startswith("gold.")
                     and row.get("gate." + name[5:], row[name]) != row[name]})
    both = [name for name in args.show if "gold." + name in table[0] and "gate." + name in table[0]]
    parted += [name for name in both if name not in parted]

    columns = [name[3:] for name in inputs] + [f"{name} gold/gate" for name in parted]
    print("cycle  " + "  ".join(columns))
    for cycle, row in enumerate(table, 1):
        cells = [number(row[name]) for name in inputs]
        cells += [f"{number(row['gold.' + name])}/{number(row['gate.' + name])}" for name in parted]
        print(f"{cycle:5d}  " + "  ".join(cell.rjust(len(column)) for cell, column in zip(cells, columns)))


if __name__ == "__main__":
    main()
