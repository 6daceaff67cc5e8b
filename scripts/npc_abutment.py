"""Lists the pairs of standard cells whose npc shapes break npc.2 (0.27 um space or notch) when
abutted in a row, each cell in either horizontal orientation.

usage: $PYTHON_EXE scripts/npc_abutment.py NETLIST.v
"""

import itertools
import os
import re
import sys
from collections import Counter

import klayout.db as db

NPC = (95, 20)
SPACE = 270
HALO = 190

netlist = open(sys.argv[1]).read()
masters = sorted(set(re.findall(r"sky130_fd_sc_hd__(\w+)", netlist)))
layout = db.Layout()
layout.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"))
layer = layout.layer(*NPC)

# npc shapes and width of each master
shapes = {}
for name in masters:
    cell = layout.cell("sky130_fd_sc_hd__" + name)
    if cell is None:
        sys.exit(f"npc_abutment: no layout for {name}")
    region = db.Region(cell.begin_shapes_rec(layer)).merged()
    if not region.is_empty():
        shapes[name] = (region, cell.bbox().right - HALO)

failing = []
for left, right in itertools.product(shapes, shapes):
    left_region, left_width = shapes[left]
    right_region, right_width = shapes[right]
    window = db.Region(db.Box(left_width - 2 * SPACE, -4 * SPACE, left_width + 2 * SPACE, 20 * SPACE))
    for left_flip, right_flip in itertools.product((False, True), repeat=2):
        a = left_region.transformed(db.Trans(db.Trans.M90, left_width, 0)) if left_flip else left_region
        b = right_region.transformed(db.Trans(db.Trans.M90, right_width, 0)) if right_flip else right_region
        joined = ((a & window) + (b.moved(left_width, 0) & window)).merged()
        if not (joined.space_check(SPACE) + joined.notch_check(SPACE)).is_empty():
            failing.append((left, "MY" if left_flip else "R0", right, "MY" if right_flip else "R0"))

print(f"{len(masters)} masters, {len(shapes)} with npc shapes, {len(failing)} failing abutments")
for pair in failing:
    print(" ".join(pair))
counts = Counter(name for pair in failing for name in (pair[0], pair[2]))
print("masters in failing pairs:", ", ".join(f"{name} {count}" for name, count in counts.most_common()))
