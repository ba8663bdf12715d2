# Draws a placed database as a PNG for the run records: macros and hard blocks
# dark, standard cells shaded by density, pins red.
# Usage: openroad -python -exit scripts/layout_image.py DB PNG [WIDTH]
import struct
import sys
import zlib

import odb

db_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# DENSITY OF STANDARD CELLS
cover = [[0.0] * width for _ in range(height)]
hard = [[0] * width for _ in range(height)]


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return max(0, x0), min(width, x1), max(0, y0), min(height, y1)


pixel_area = (1 / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0, x1, y0, y1 = pixel_box(box)
    if master.isBlock():
        for y in range(y0, y1):
            for x in range(x0, x1):
                hard[y][x] = 1
        continue
    share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area / max(1, (x1 - x0) * (y1 - y0))
    for y in range(y0, y1):
        for x in range(x0, x1):
            cover[y][x] += share

# PINS
pins = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            x0, x1, y0, y1 = pixel_box(shape)
            for y in range(max(0, y0 - 1), min(height, y1 + 1)):
                for x in range(max(0, x0 - 1), min(width, x1 + 1)):
                    pins.add((x, y))

# IMAGE
rows = []
for y in range(height):
    line = bytearray([0])
    for x in range(width):
        if (x, y) in pins:
            line += bytes((200, 30, 30))
        elif hard[y][x]:
            line += bytes((40, 60, 110))
        else:
            level = int(255 - 180 * min(1.0, cover[y][x]))
            line += bytes((level, level, level))
    rows.append(bytes(line))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {png_path} ({width} x {height})")
