# --------------------------------------------------------------------
# routed_picture.py
# Clock tree and macros over cell density
# --------------------------------------------------------------------

import argparse
import os

import odb

RAMP = [
    (0.00, (0, 0, 4)),
    (0.25, (59, 15, 112)),
    (0.50, (140, 41, 129)),
    (0.75, (222, 73, 104)),
    (0.90, (254, 159, 109)),
    (1.00, (252, 253, 191)),
]
CLOCK      = "#00ffff"
MACRO      = "#ffffff"
DIE        = "#808080"
BACKGROUND = "#181818"
TEXT       = "#e8e8e8"
FONT       = "DejaVu-Sans"
FONT_BOLD  = "DejaVu-Sans-Bold"

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("mvg")
parser.add_argument("--bin", type=float, default=5.0, help="density bin in um")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# ====================================================================
# Cell density
# ====================================================================

# The global-route grid stored in the database counts macro and strap
# blockage as used tracks, so it marks the macros and M7 as congested.
# Standard-cell area per bin is drawn instead.
bin_size = int(arguments.bin * dbu)
columns = (die.dx() + bin_size - 1) // bin_size
rows = (die.dy() + bin_size - 1) // bin_size
density = [[0.0] * columns for _ in range(rows)]


def bin_index(x, y):
    column = min(columns - 1, max(0, (x - die.xMin()) // bin_size))
    row = min(rows - 1, max(0, (y - die.yMin()) // bin_size))
    return column, row


for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if not kind.startswith("CORE") or kind in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    box = inst.getBBox()
    first_column, first_row = bin_index(box.xMin(), box.yMin())
    last_column, last_row = bin_index(box.xMax() - 1, box.yMax() - 1)
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            x0 = die.xMin() + column * bin_size
            y0 = die.yMin() + row * bin_size
            overlap_x = min(box.xMax(), x0 + bin_size) - max(box.xMin(), x0)
            overlap_y = min(box.yMax(), y0 + bin_size) - max(box.yMin(), y0)
            density[row][column] += overlap_x * overlap_y

for row in range(rows):
    for column in range(columns):
        x0 = die.xMin() + column * bin_size
        y0 = die.yMin() + row * bin_size
        area = (min(die.xMax(), x0 + bin_size) - x0) * (min(die.yMax(), y0 + bin_size) - y0)
        density[row][column] /= area
peak = max(map(max, density))

# ====================================================================
# Clock tree
# ====================================================================

clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]

buffers = []
gates = []
for net in clock_nets:
    driver = net.getFirstOutput()
    if driver is None:
        continue
    if driver.getInst().getMaster().getName().startswith("ICG"):
        gates.append(driver.getInst())
    else:
        buffers.append(driver.getInst())

# A net without routed wire is drawn as lines from its driver to each
# sink, so a placed database still shows its tree.
segments = []
unrouted = 0
for net in clock_nets:
    wire = net.getWire()
    if wire is None:
        driver = net.getFirstOutput()
        if driver is None:
            continue
        unrouted += 1
        x0, y0 = driver.getAvgXY()[1:]
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                segments.append((x0, y0, *iterm.getAvgXY()[1:]))
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
            if previous is not None and point != previous:
                segments.append((*previous, *point))
            previous = point
        opcode = decoder.next()

# ====================================================================
# Drawing
# ====================================================================

margin = 30
title_height = 34
legend_height = 96
scale = (arguments.width - 2 * margin) / die.dx()
width = arguments.width
height = round(title_height + die.dy() * scale + legend_height)


def px(x):
    return margin + (x - die.xMin()) * scale


def py(y):
    return title_height + (die.yMax() - y) * scale


def ramp(value):
    value = min(1.0, max(0.0, value))
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return "#%02x%02x%02x" % tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))


def text(x, y, string, size=12, anchor="start", font=FONT, colour=TEXT):
    return f"font '{font}' font-size {size} fill '{colour}' stroke none text-anchor {anchor} text {x:.1f},{y:.1f} '{string}'"


def rectangle(x0, y0, x1, y1, fill="none", stroke="none", stroke_width=1):
    return f"fill '{fill}' stroke '{stroke}' stroke-width {stroke_width} rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"


def line(x0, y0, x1, y1, colour, stroke_width=1):
    return f"fill none stroke '{colour}' stroke-width {stroke_width} line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"


def mark(x, y, gate):
    if gate:
        return (f"fill none stroke '{BACKGROUND}' stroke-width 3.5 circle {x:.1f},{y:.1f} {x + 4.5:.1f},{y:.1f}\n"
                f"fill none stroke '{CLOCK}' stroke-width 1.8 circle {x:.1f},{y:.1f} {x + 4.5:.1f},{y:.1f}")
    return rectangle(x - 2.5, y - 2.5, x + 2.5, y + 2.5, fill=CLOCK, stroke=BACKGROUND, stroke_width=0.8)


mvg = [f"viewbox 0 0 {width} {height}",
       rectangle(0, 0, width, height, fill=BACKGROUND)]

# Title
source = os.path.join(*os.path.abspath(arguments.odb).split(os.sep)[-2:])
heading = f"{block.getName()}, {source}: clock tree and macros over standard-cell density"
mvg.append(text(margin, 22, heading, 15, font=FONT_BOLD))

# Density bins
# Bins overlap by one pixel to avoid hairline seams between them.
for row in range(rows):
    for column in range(columns):
        x0 = die.xMin() + column * bin_size
        y0 = die.yMin() + row * bin_size
        x1 = min(die.xMax(), x0 + bin_size)
        y1 = min(die.yMax(), y0 + bin_size)
        mvg.append(rectangle(px(x0), py(y1), px(x1) + 1, py(y0) + 1, fill=ramp(density[row][column])))
mvg.append(rectangle(px(die.xMin()), py(die.yMax()), px(die.xMax()), py(die.yMin()), stroke=DIE))

# Macros
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    mvg.append(rectangle(px(box.xMin()), py(box.yMax()), px(box.xMax()), py(box.yMin()), stroke=MACRO, stroke_width=1.5))
    label = inst.getName().replace("\\", "")
    if label.startswith("g_block["):
        label = "B" + label[len("g_block["):label.index("]")]
    mvg.append(text(px((box.xMin() + box.xMax()) / 2), py(box.yMax()) + 18, label, 14, "middle", FONT_BOLD, MACRO))

# Clock wiring and cells
path = " ".join(f"M{px(x0):.1f},{py(y0):.1f} L{px(x1):.1f},{py(y1):.1f}" for x0, y0, x1, y1 in segments)
if path:
    mvg.append(f"push graphic-context\nfill none stroke '{CLOCK}' stroke-width 0.6 stroke-opacity 0.7 "
               f"path '{path}'\npop graphic-context")
for inst, gate in [(inst, False) for inst in buffers] + [(inst, True) for inst in gates]:
    box = inst.getBBox()
    mvg.append(mark(px((box.xMin() + box.xMax()) / 2), py((box.yMin() + box.yMax()) / 2), gate))

# ====================================================================
# Legend
# ====================================================================

top = title_height + die.dy() * scale + 16

# Colour bar
bar_width = 260
steps = 52
mvg.append(text(margin, top + 10, f"Standard-cell area over bin area, {arguments.bin:g} x {arguments.bin:g} µm bins"))
for step in range(steps):
    x0 = margin + step * bar_width / steps
    mvg.append(rectangle(x0, top + 18, x0 + bar_width / steps + 1, top + 32, fill=ramp(step / (steps - 1))))
for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
    x = margin + fraction * bar_width
    mvg.append(line(x, top + 32, x, top + 37, TEXT))
    mvg.append(text(x, top + 50, f"{fraction:.0%}", 11, "middle"))
mvg.append(text(margin, top + 70, f"peak {peak:.0%}", 11))

# Clock key
key = margin + 380
mvg.append(line(key, top + 6, key + 24, top + 6, CLOCK, 2))
wiring = f"clock wiring, {len(clock_nets)} nets"
if unrouted:
    wiring += f", {unrouted} unrouted and drawn driver to sink"
mvg.append(text(key + 34, top + 10, wiring))
mvg.append(mark(key + 12, top + 24, False))
mvg.append(text(key + 34, top + 28, f"clock buffer or inverter, {len(buffers)}"))
mvg.append(mark(key + 12, top + 42, True))
mvg.append(text(key + 34, top + 46, f"clock gate, {len(gates)}"))
mvg.append(rectangle(key + 2, top + 56, key + 22, top + 66, stroke=MACRO, stroke_width=1.5))
mvg.append(text(key + 34, top + 65, "SRAM macro and its block"))

# Scale bar
length = 50
bar_right = width - margin
bar_left = bar_right - length * dbu * scale
mvg.append(line(bar_left, top + 24, bar_right, top + 24, TEXT, 2))
mvg.append(line(bar_left, top + 18, bar_left, top + 30, TEXT, 2))
mvg.append(line(bar_right, top + 18, bar_right, top + 30, TEXT, 2))
mvg.append(text((bar_left + bar_right) / 2, top + 46, f"{length} µm", 12, "middle"))
mvg.append(text(bar_right, top + 65, f"die {die.dx() / dbu:g} x {die.dy() / dbu:g} µm", 11, "end"))

with open(arguments.mvg, "w", encoding="utf-8") as stream:
    stream.write("\n".join(mvg) + "\n")
print(f"routed picture: {arguments.mvg}, {len(clock_nets)} clock nets, {len(segments)} wire segments, "
      f"{len(buffers)} buffers, {len(gates)} gates, peak density {peak:.2f}")
