#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_views_gds.py
# Hand-off GDS read back in KLayout
# --------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gds_layers import FORBIDDEN, forbidden_numbers  # noqa: E402


def fail(message):
    print(f"VIEW CHECK FAIL: gds: {message}")
    sys.exit(1)


def lef_size(lef_path, design):
    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO\s+" + re.escape(design) + r"\b(.*?)^END\s+" + re.escape(design) + r"\b",
                      text, re.M | re.S)
    if not macro:
        fail(f"{lef_path} has no complete MACRO {design}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"MACRO {design} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", default="mau_cluster")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7"))
    args = parser.parse_args()

    import klayout.db as kdb

    # Top cell
    for path in (args.gds, args.lef):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.design):
        fail(f"{args.gds} has no cell {args.design}")
    top = layout.cell(args.design)
    if not top.is_top():
        fail(f"{args.design} is placed inside another cell of {args.gds}")
    print(f"top cell {args.design}, {top.hierarchy_levels()} levels, "
          f"{layout.cells()} cells, dbu {layout.dbu} um")

    # Layers above M7
    numbers, deck_path = forbidden_numbers(args.platform)
    by_number = {number: name for name, number in numbers.items()}
    counts = {name: 0 for name in FORBIDDEN}
    for index in layout.layer_indexes():
        name = by_number.get(layout.get_info(index).layer)
        if name is None:
            continue
        for cell in layout.each_cell():
            counts[name] += cell.shapes(index).size()
    print(f"layer numbers from {deck_path}")
    print(f"{'layer':<6} {'number':>6} {'shapes':>8}")
    for name in FORBIDDEN:
        print(f"{name:<6} {numbers[name]:>6} {counts[name]:>8}")
    found = [f"{counts[name]} shapes on {name}" for name in FORBIDDEN if counts[name]]
    if found:
        fail(", ".join(found))

    # Outline against the abstract
    width, height = lef_size(args.lef, args.design)
    box = top.dbbox()
    print(f"outline ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"LEF SIZE {width:.3f} BY {height:.3f} um")
    expected = kdb.DBox(0, 0, width, height)
    if box != expected:
        fail(f"outline {box} differs from the LEF's {expected}")

    print(f"VIEW CHECK PASS: gds: {args.design} {width:g} x {height:g} um, "
          f"no shape on {', '.join(FORBIDDEN)}")


if __name__ == "__main__":
    main()
