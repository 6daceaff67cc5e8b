# usage: openroad -python -exit scripts/congestion_picture.py DATABASE.odb CONGESTION.rpt PICTURE.png
# Draws the macros and the global router's congestion markers, one pixel per 8 um. Each marker
# adds to the red of the pixels it covers.
import re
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

markers = []
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
with open(sys.argv[2]) as report:
    for line in report:
        found = pattern.search(line)
        if found:
            markers.append([float(value) for value in found.groups()])
if not markers:
    sys.exit(f"congestion_picture: no markers read from {sys.argv[2]}")

count = [[0] * width for _ in range(height)]
for x0, y0, x1, y1 in markers:
    for y in range(int(y0 / step), min(int(y1 / step) + 1, height)):
        for x in range(int(x0 / step), min(int(x1 / step) + 1, width)):
            count[y][x] += 1
peak = max(max(row) for row in count)

pixels = [[(255, 255, 255)] * width for _ in range(height)]
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, x1 = int(box.xMin() / micron / step), int(box.xMax() / micron / step)
    y0, y1 = int(box.yMin() / micron / step), int(box.yMax() / micron / step)
    for y in range(y0, min(y1, height)):
        for x in range(x0, min(x1, width)):
            edge = y in (y0, y1 - 1) or x in (x0, x1 - 1)
            pixels[y][x] = (40, 40, 40) if edge else (190, 190, 190)
for y in range(height):
    for x in range(width):
        if count[y][x]:
            share = count[y][x] / peak
            pixels[y][x] = (255, int(200 * (1 - share)), int(200 * (1 - share)))
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in reversed(range(height)))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[3], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"congestion_picture: {len(markers)} markers, at most {peak} on one pixel, wrote {sys.argv[3]}")
