# usage: openroad -python -exit scripts/clock_tree_picture.py DATABASE.odb PICTURE.png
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
            pixels[y][x] = (90, 90, 90) if edge else (215, 215, 215)

# Each tree has its own hue. Its levels run from a pale leaf level to the full colour at the top,
# the mux output and trunk stages are darker and widest, and the converter port branch is purple.
groups = ("tx", "rx", "common")
hues = {"tx": (0, 80, 230), "rx": (0, 150, 50), "common": (230, 60, 0)}
port_colour = (150, 0, 190)


def shade(colour, level):
    if level == "trunk":
        return tuple(int(value * 0.45) for value in colour)
    paleness = 0.75 * (levels - level) / max(levels - 1, 1)
    return tuple(int(value + (255 - value) * paleness) for value in colour)


def thickness(level):
    if level == "trunk":
        return 2
    return 0 if level <= 2 else 1


# tree nets by their drivers
nets = {}
for net in block.getNets():
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst().getName()
    if driver is None:
        continue
    match = re.match(r"clk_samp_(tx|rx|common)_(\d+)_\d+(?:_cell)?$", driver)
    if match:
        nets.setdefault((match.group(1), int(match.group(2))), []).append(net)
        continue
    match = re.match(r"(?:clk_samp_(tx|rx|common)_(?:drive|trunk)(?:_cell)?|u_clock_mux\.u_combine_(tx|rx|common))$", driver)
    if match:
        nets.setdefault((match.group(1) or match.group(2), "trunk"), []).append(net)
        continue
    if re.match(r"clk_samp_port(_\d+)?(?:_cell)?$", driver):
        nets.setdefault(("port", "branch"), []).append(net)

# leaves first, so that the upper levels and the trunks stay on top
levels = max([level for _, level in nets if isinstance(level, int)] + [1])
order = [(group, level) for level in range(1, levels + 1) for group in groups]
order += [("port", "branch")] + [(group, "trunk") for group in groups]
drawn = 0
for key in order:
    group, level = key
    colour = port_colour if group == "port" else shade(hues[group], level)
    thick = 1 if group == "port" else thickness(level)
    for net in nets.get(key, []):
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
            line(driver, load, colour, thick)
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

print(f"clock_tree_picture: {width} x {height} pixels at {step:g} um, {macros} macros, {drawn} nets drawn")
for group in groups:
    counts = " ".join(f"{len(nets.get((group, level), []))}" for level in range(1, levels + 1))
    print(f"clock_tree_picture: {group} in #{bytes(hues[group]).hex()}, levels 1 to {levels}: {counts} nets, "
          f"mux output and trunk stages: {len(nets.get((group, 'trunk'), []))} nets in #{bytes(shade(hues[group], 'trunk')).hex()}")
print(f"clock_tree_picture: converter port branch: {len(nets.get(('port', 'branch'), []))} nets in #{bytes(port_colour).hex()}")
missing = [group for group in groups if not nets.get((group, 1)) or not nets.get((group, "trunk"))]
if missing:
    sys.exit(f"clock_tree_picture: FAIL (no leaf level or no trunk of the {', '.join(missing)} tree)")
if not nets.get(("port", "branch")):
    sys.exit("clock_tree_picture: FAIL (no converter port branch)")
