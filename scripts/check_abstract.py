#!/usr/bin/env python3
# usage: scripts/check_abstract.py ABSTRACT.lef NETLIST.v DESIGN.def
# Holds the hand-off abstract to the routed design.
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = {"met2", "met3"}
SUPPLY_LAYER = "met5"
OBSTRUCTED = ["li1", "met1", "met2", "met3", "met4"]
WELLS = {"nwell", "pwell"}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_abstract: {message}")


if len(sys.argv) != 4:
    sys.exit("usage: scripts/check_abstract.py ABSTRACT.lef NETLIST.v DESIGN.def")
paths = [Path(argument) for argument in sys.argv[1:]]
for path in paths:
    if not path.is_file():
        sys.exit(f"check_abstract: FAIL (cannot read {path})")
lef_text, netlist_text, def_text = (path.read_text() for path in paths)

# ports and die of the routed design
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;", netlist_text, re.M):
    if width:
        for bit in range(int(width) + 1):
            ports[f"{name}[{bit}]"] = direction.upper()
    else:
        ports[name] = direction.upper()
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
if not ports or not die or not units:
    sys.exit("check_abstract: FAIL (no ports in the netlist or no die area in the DEF)")
scale = int(units.group(1))
width = (int(die.group(3)) - int(die.group(1))) / scale
height = (int(die.group(4)) - int(die.group(2))) / scale

# abstract
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", lef_text, re.M | re.S)
if not macro:
    sys.exit("check_abstract: FAIL (no MACRO in the abstract)")
body = macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    fail(f"SIZE {size.group(0) if size else 'missing'} differs from the die, {width} by {height} um")


def shapes(block):
    found = []
    layer = None
    for line in block.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            found.append((layer, [float(value) for value in line.split()[1:5]]))
    return found


pins = {}
for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+) ;", block)
    use = re.search(r"USE (\w+) ;", block)
    pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes(block))

# signal pins
edges = {"west": 0, "east": 0, "north": 0, "south": 0}
for name, direction in sorted(ports.items()):
    if name not in pins:
        fail(f"port {name} has no pin")
        continue
    pin_direction, use, pin_shapes = pins[name]
    if pin_direction != direction:
        fail(f"pin {name} is {pin_direction}, the port is {direction}")
    if use != "SIGNAL" or len(pin_shapes) != 1:
        fail(f"pin {name} is {use} with {len(pin_shapes)} shapes, expected one signal shape")
        continue
    layer, (x0, y0, x1, y1) = pin_shapes[0]
    if layer not in SIGNAL_LAYERS:
        fail(f"pin {name} is on {layer}")
    on = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)) if touches]
    if len(on) != 1:
        fail(f"pin {name} at ({x0}, {y0}) ({x1}, {y1}) is not on one die edge")
        continue
    edges[on[0]] += 1

# supply pins
supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
for name in sorted(set(pins) - set(ports) - set(supplies)):
    fail(f"pin {name} is no port of the netlist")
for use in ("POWER", "GROUND"):
    if not any(pin[1] == use for pin in supplies.values()):
        fail(f"no {use.lower()} pin")
straps = {}
for name, (_, use, pin_shapes) in sorted(supplies.items()):
    layers = {layer for layer, _ in pin_shapes}
    if layers != {SUPPLY_LAYER}:
        fail(f"supply pin {name} is on {', '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
    straps[name] = len(pin_shapes)

# obstructions
obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
covered = {}
for layer, box in shapes(obstruction.group(1) if obstruction else ""):
    covered[layer] = covered.get(layer, False) or box == [0.0, 0.0, width, height]
for layer in OBSTRUCTED:
    if not covered.get(layer):
        fail(f"no obstruction over the whole block on {layer}")
for layer in sorted(set(covered) - set(OBSTRUCTED) - WELLS):
    fail(f"obstruction on {layer}")

summary = (f"{len(ports)} signal pins (west {edges['west']}, east {edges['east']}, north {edges['north']}, "
           f"south {edges['south']}), supply straps on {SUPPLY_LAYER} "
           + ", ".join(f"{name} {count}" for name, count in straps.items())
           + f", obstructions on {', '.join(layer for layer in covered)}")
if failures:
    print(f"check_abstract: FAIL ({len(failures)} findings in {paths[0]}; {summary})")
    sys.exit(1)
print(f"check_abstract: PASS ({summary})")
