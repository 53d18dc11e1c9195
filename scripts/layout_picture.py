import sys
import struct
import zlib

import odb

# UNITS AND COLOURS
# Registers keep their unit's name after flat synthesis, so they are coloured
# by unit; other cells are grey.
UNITS = [
    ("u_frontend", (230, 120, 30)),
    ("u_classifier", (200, 200, 40)),
    ("u_stats", (60, 170, 60)),
    ("u_solver", (150, 60, 190)),
    ("u_apply", (220, 60, 60)),
    ("u_xbar", (40, 170, 200)),
    ("u_unit_writer", (120, 90, 60)),
    ("u_return_writer", (240, 150, 200)),
    ("u_sequencer", (90, 90, 90)),
    ("u_regs", (0, 110, 110)),
]
MACRO = (40, 70, 190)
OTHER = (205, 205, 205)
BACKGROUND = (255, 255, 255)
SIZE = 800


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour, grow=0):
    x0 = int((box.xMin() - die.xMin()) * scale) - grow
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale)) + grow
    y0 = int((die.yMax() - box.yMax()) * scale) - grow
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale)) + grow
    for y in range(max(0, y0), min(height, y1)):
        start = (y * width + max(0, x0)) * 3
        stop = (y * width + min(width, x1)) * 3
        pixels[start:stop] = bytes(colour) * ((stop - start) // 3)


# CELLS, THEN MACROS AND PINS ON TOP
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    fill(inst.getBBox(), colour_of(inst.getName()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            fill(box, (0, 0, 0), 2)

write_png(sys.argv[2], pixels, width, height)
print(f"wrote {sys.argv[2]} ({width} x {height}) from {sys.argv[1]}")
