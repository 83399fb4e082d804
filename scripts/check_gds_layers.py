#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_gds_layers.py
# No shape above M7 in a GDS
# --------------------------------------------------------------------

import argparse
import os
import re
import sys

FORBIDDEN = ["M8", "M9", "V7", "V8", "V9", "Pad"]


def fail(message):
    print(f"GDS LAYERS FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------
# Layer numbers from the kit
# --------------------------------------------------------------------

def deck_layers(deck_path):
    # The DRC deck is the one kit file that names Pad as well as the
    # metals, as "pad = input(96, 0)".
    numbers = {}
    pattern = re.compile(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)")
    with open(deck_path) as deck:
        for line in deck:
            match = pattern.match(line)
            if match:
                numbers[match.group(1).lower()] = int(match.group(2))
    return numbers


def lyt_layers(lyt_path):
    numbers = {}
    with open(lyt_path) as lyt:
        text = lyt.read()
    for name, layer in re.findall(r"'(\w+) : (\d+)/\d+'", text):
        numbers[name.lower()] = int(layer)
    for name, layer in re.findall(r"<symbols>(\w+)='(\d+)/\d+'</symbols>", text):
        numbers.setdefault(name.lower(), int(layer))
    return numbers


def forbidden_numbers(platform):
    deck_path = os.path.join(platform, "drc", "asap7.lydrc")
    lyt_path = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (deck_path, lyt_path):
        if not os.path.isfile(path):
            fail(f"layer map {path} not found")

    from_deck = deck_layers(deck_path)
    from_lyt = lyt_layers(lyt_path)
    numbers = {}
    for name in FORBIDDEN:
        key = name.lower()
        if key not in from_deck:
            fail(f"{name} not defined in {deck_path}")
        numbers[name] = from_deck[key]
        if key in from_lyt and from_lyt[key] != from_deck[key]:
            fail(f"{name} is {from_deck[key]} in {deck_path} "
                 f"but {from_lyt[key]} in {lyt_path}")
    return numbers, deck_path


# --------------------------------------------------------------------
# Shape count
# --------------------------------------------------------------------

def count_shapes(gds_path, numbers):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    if layout.cells() == 0:
        fail(f"{gds_path} holds no cell")

    by_number = {number: name for name, number in numbers.items()}
    counts = {name: 0 for name in numbers}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = by_number.get(info.layer)
        if name is None:
            continue
        # Every cell is counted, so a shape in an unplaced cell fails too.
        for cell in layout.each_cell():
            counts[name] += cell.shapes(index).size()
    return counts, [cell.name for cell in layout.top_cells()]


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7"))
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} not found")
    numbers, deck_path = forbidden_numbers(args.platform)
    counts, tops = count_shapes(args.gds, numbers)

    print(f"layer numbers from {deck_path}")
    print(f"top cells: {' '.join(tops)}")
    print(f"{'layer':<6} {'number':>6} {'shapes':>8}")
    for name in FORBIDDEN:
        print(f"{name:<6} {numbers[name]:>6} {counts[name]:>8}")

    total = sum(counts.values())
    if total:
        fail(f"{total} shapes on forbidden layers in {args.gds}")
    print(f"GDS LAYERS PASS: no shape on {', '.join(FORBIDDEN)} in {args.gds}")


if __name__ == "__main__":
    main()
