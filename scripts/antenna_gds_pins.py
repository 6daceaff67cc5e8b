"""usage: openroad -python -exit scripts/antenna_gds_pins.py DATABASE JSON

Writes the signal pins of every instance of a database, with their nets and shapes, for
scripts/antenna_gds.py, which names the gates and nets of the clusters that it finds in the GDS.
Coordinates are in database units (1 nm, the GDS's unit).
"""
import json
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit(__doc__)
database, out = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block.getDbUnitsPerMicron() != 1000:
    sys.exit(f"antenna_gds_pins: {block.getDbUnitsPerMicron()} database units a micron, 1000 expected")

instances = []
for inst in block.getInsts():
    box = inst.getBBox()
    pins = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for geometry in iterm.getGeometries():
            # each entry holds the pin shape's layer and its rectangle
            layer, rect = geometry if isinstance(geometry, (tuple, list)) else (None, geometry)
            shapes.append([layer.getName() if layer is not None else "",
                           rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()])
        if not shapes:
            sys.exit(f"antenna_gds_pins: pin {inst.getName()}/{iterm.getMTerm().getName()} has no shape")
        pins.append({"pin": iterm.getMTerm().getName(), "net": net.getName(),
                     "io": iterm.getIoType(), "shapes": shapes})
    instances.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                      "block": bool(inst.getMaster().isBlock()),
                      "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()], "pins": pins})
if not instances:
    sys.exit("antenna_gds_pins: no instance in the database")
with open(out, "w") as stream:
    json.dump({"design": block.getName(), "instances": instances}, stream)
print(f"antenna_gds_pins: {len(instances)} instances, "
      f"{sum(len(inst['pins']) for inst in instances)} signal pins written to {out}")
