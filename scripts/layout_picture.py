# --------------------------------------------------------------------
# layout_picture.py
# Placement picture coloured by unit
# --------------------------------------------------------------------

import argparse
import struct
import zlib

import odb

UNIT_COLOURS = [
    ("u_ingress", (70, 130, 230)),
    ("g_salu", (230, 60, 60)),
    ("u_regs", (240, 160, 40)),
    ("u_cfg_port", (240, 210, 60)),
    ("u_egress", (170, 80, 220)),
    ("u_merge", (170, 80, 220)),
    ("u_hit_select", (60, 200, 200)),
]
BLOCK_COLOURS = [(60, 170, 90), (120, 200, 120)]
OTHER = (150, 150, 150)
MACRO = (215, 235, 150)
BACKGROUND = (20, 20, 20)


def unit_colour(name):
    name = name.replace("\\", "")
    if name.startswith("g_block["):
        index = int(name[len("g_block["):name.index("]")])
        return BLOCK_COLOURS[(index // 2) % 2]
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = arguments.width / die.dx()
width = arguments.width
height = int(die.dy() * scale) + 1
pixels = [[value for _ in range(width) for value in BACKGROUND] for _ in range(height)]


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0, int((box.xMax() - die.xMin()) * scale) - 1)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0, int((die.yMax() - box.yMin()) * scale) - 1)
    for y in range(max(0, y0), min(height, y1 + 1)):
        for x in range(max(0, x0), min(width, x1 + 1)):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            pixels[y][3 * x:3 * x + 3] = colour


# Macros first, cells over their halos
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    fill(inst.getBBox(), unit_colour(inst.getName()))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, (255, 255, 255))

write_png(arguments.png, width, height, [row for row in pixels])
print(f"layout picture: {arguments.png}, {width} x {height} pixels")
