# usage: openroad -python -exit scripts/clock_tree_picture.py DATABASE.odb PICTURE.png
# Draws the clk_samp tree over the floorplan: each tree net as straight lines from its driver to its
# loads, coloured by level, with the macros in grey, one pixel per 4 um.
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
step = 4.0
width = int(die.xMax() / micron / step) + 1
height = int(die.yMax() / micron / step) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def to_pixel(x, y):
    return min(width - 1, int(x / micron / step)), min(height - 1, int(y / micron / step))


def line(start, end, colour, thick):
    (x0, y0), (x1, y1) = to_pixel(*start), to_pixel(*end)
    count = max(abs(x1 - x0), abs(y1 - y0), 1)
    for index in range(count + 1):
        x = x0 + (x1 - x0) * index // count
        y = y0 + (y1 - y0) * index // count
        for dx in range(-thick, thick + 1):
            for dy in range(-thick, thick + 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    pixels[y + dy][x + dx] = colour


# macros
macros = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    macros += 1
    box = inst.getBBox()
    (x0, y0), (x1, y1) = to_pixel(box.xMin(), box.yMin()), to_pixel(box.xMax(), box.yMax())
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = y in (y0, y1) or x in (x0, x1)
            pixels[y][x] = (90, 90, 90) if edge else (200, 200, 200)

# tree nets, leaf level first so that the upper levels stay on top
colours = {
    "gate": (150, 200, 255),
    "1": (0, 110, 220),
    "2": (0, 170, 90),
    "3": (200, 170, 0),
    "4": (240, 120, 0),
    "5": (220, 0, 120),
    "top": (200, 0, 0),
    "port": (140, 0, 200),
}
order = ["gate", "1", "2", "3", "4", "5", "port", "top"]
nets = {key: [] for key in order}
for net in block.getNets():
    name = net.getName()
    match = re.match(r"clk_samp_tree_(\d+)_\d+_out$", name)
    if match:
        nets[match.group(1) if match.group(1) in nets else "5"].append(net)
    elif re.match(r"clk_samp_(trunk|root)$", name):
        nets["top"].append(net)
    elif re.match(r"clk_samp_(branch_out|port|port_delay_\d+)$", name):
        nets["port"].append(net)
    elif re.match(r"(cg_[\w.]*gated_clk\w*|cg_free_\d+_clk)$", name):
        nets["gate"].append(net)
drawn = 0
for key in order:
    for net in nets[key]:
        driver = None
        loads = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                continue
            if iterm.isOutputSignal():
                driver = (x, y)
            else:
                loads.append((x, y))
        if driver is None:
            continue
        for load in loads:
            line(driver, load, colours[key], 0 if key == "gate" else 1)
        drawn += 1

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
counts = ", ".join(f"{key} {len(nets[key])}" for key in order)
print(f"clock_tree_picture: {width} x {height} pixels, {macros} macros, {drawn} nets drawn ({counts})")
if drawn == 0:
    sys.exit("clock_tree_picture: no clk_samp tree net found")
