#!/usr/bin/env python3
# ----------------------------------------------------------------------
# endpoint_classes.py
# Setup endpoints by class, and slack gaps between parasitics
# ----------------------------------------------------------------------

import argparse
import re
import statistics
import sys

CLASSES = [
    ("west input to P1",          r"^w_",                          r"u_ingress\."),
    ("version mask to compare",   r"\.version_mask6\[",            r"\.u_block\.(pointer|hit)"),
    ("read word to compare",      r"\.u_block\.read_word\[",       r"\.u_block\.(pointer|hit)"),
    ("key copy to compare",       r"\.key5\[",                     r"\.u_block\.(pointer|hit)"),
    ("read word to ALU",          r"\.u_block\.(read_word|state5)", r"g_salu\[\d+\]\.u_salu\.(old|word6)"),
    ("read word to readback",     r"\.u_block\.(read_word|readback_lane)", r"u_regs\.result"),
    ("held address to readback",  r"u_regs\.held_addr",            r"u_regs\."),
    ("ALU write to macro",        r"g_salu\[\d+\]\.u_salu\.",      r"u_sram\.u_macro/wd_in"),
    ("ALU operand to write word", r"u_salu\.operand6",             r"u_salu\.write_word"),
    ("hit to hit select",         r"\.u_block\.hit",               r"u_hit_select\."),
    ("scan input",                r"^scan_in",                     r""),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                continue
            slack = float(fields[0])
            # Keep the worst slack of an endpoint pin.
            if fields[1] not in slacks or slack < slacks[fields[1]][0]:
                slacks[fields[1]] = (slack, fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="slack table of the extracted layout (ns, end, start)")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--other", action="append", default=[], metavar="LABEL=TABLE")
    options = parser.parse_args()

    reference = read_slacks(options.reference)
    ends = sorted(reference, key=lambda end: reference[end][0])[:options.count]
    others = []
    for item in options.other:
        label, path = item.split("=", 1)
        others.append((label, read_slacks(path)))

    # Failing endpoints by class
    groups = {}
    for end in ends:
        slack, start = reference[end]
        groups.setdefault(classify(start, end), []).append(end)
    print("class\tendpoints\tfailing\tworst_ps\tworst_end\tworst_start")
    for name, members in sorted(groups.items(), key=lambda item: reference[item[1][0]][0]):
        failing = sum(1 for end in members if reference[end][0] < 0)
        worst = members[0]
        print(f"{name}\t{len(members)}\t{failing}\t{reference[worst][0] * 1000:.1f}\t{worst}\t{reference[worst][1]}")

    # Gap to each other source, per class (ps, other minus reference)
    for label, table in others:
        print(f"\n{label} minus extracted (ps)")
        print("class\tcount\tmean\tmedian\tmin\tmax\tfailing_extracted\tfailing_" + label)
        everything = []
        for name, members in sorted(groups.items(), key=lambda item: reference[item[1][0]][0]):
            gaps = [(table[end][0] - reference[end][0]) * 1000 for end in members if end in table]
            everything += gaps
            failing_other = sum(1 for end in members if end in table and table[end][0] < 0)
            failing = sum(1 for end in members if reference[end][0] < 0)
            if gaps:
                print(f"{name}\t{len(gaps)}\t{statistics.mean(gaps):.1f}\t{statistics.median(gaps):.1f}"
                      f"\t{min(gaps):.1f}\t{max(gaps):.1f}\t{failing}\t{failing_other}")
        missing = [end for end in ends if end not in table]
        if missing:
            print(f"missing in {label}: {len(missing)}", file=sys.stderr)
        ordered = sorted(everything)
        if ordered:
            quantiles = [ordered[min(len(ordered) - 1, int(q * len(ordered)))] for q in (0.5, 0.75, 0.9, 0.95)]
            print(f"all\t{len(ordered)}\t{statistics.mean(ordered):.1f}\t{quantiles[0]:.1f}\t{ordered[0]:.1f}"
                  f"\t{ordered[-1]:.1f}\tp75 {quantiles[1]:.1f}\tp90 {quantiles[2]:.1f}\tp95 {quantiles[3]:.1f}")


if __name__ == "__main__":
    main()
