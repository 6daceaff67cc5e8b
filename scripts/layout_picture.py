# usage: openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png
# Draws the die with its macros and the standard-cell density, one pixel per 8 um.
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
step = 8.0
width = int(die.xMax() / micron / step) + 1
height = int(die.yMax() / micron / step) + 1

# cell area per pixel
density = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
        continue
    x = int((box.xMin() + box.xMax()) / 2 / micron / step)
    y = int((box.yMin() + box.yMax()) / 2 / micron / step)
    density[y][x] += (box.getDX() / micron) * (box.getDY() / micron)

pixels = [[(255, 255, 255)] * width for _ in range(height)]
full = step * step
for y in range(height):
    for x in range(width):
        share = min(1.0, density[y][x] / full)
        if share > 0:
            level = int(230 - 200 * share)
            pixels[y][x] = (level, level, 255)

for box in macros:
    x0, x1 = int(box.xMin() / micron / step), int(box.xMax() / micron / step)
    y0, y1 = int(box.yMin() / micron / step), int(box.yMax() / micron / step)
    for y in range(y0, min(y1, height)):
        for x in range(x0, min(x1, width)):
            edge = y in (y0, y1 - 1) or x in (x0, x1 - 1)
            pixels[y][x] = (40, 40, 40) if edge else (150, 150, 150)

for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

# PNG rows run from the top, the layout's y from the bottom
rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in reversed(range(height)))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"layout_picture: {width} x {height} pixels, {len(macros)} macros")
