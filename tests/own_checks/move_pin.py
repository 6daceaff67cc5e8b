"""Run inside OpenROAD: openroad -python -exit tests/own_checks/move_pin.py IN.odb OUT.odb PIN"""

import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: move_pin.py IN.odb OUT.odb PIN")
source, target, name = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()
bterm = block.findBTerm(name)
if bterm is None or not list(bterm.getBPins()):
    sys.exit(f"no placed pin {name} in {source}")

# mirror every shape of the pin across the die, so that a west pin lands on the east edge at the
# same height
for bpin in list(bterm.getBPins()):
    status = bpin.getPlacementStatus()
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin.create(bterm)
    for layer, x0, y0, x1, y1 in shapes:
        if x0 <= die.xMin() or x1 >= die.xMax():
            x0, x1 = die.xMin() + die.xMax() - x1, die.xMin() + die.xMax() - x0
        else:
            y0, y1 = die.yMin() + die.yMax() - y1, die.yMin() + die.yMax() - y0
        odb.dbBox.create(moved, layer, x0, y0, x1, y1)
        print(f"{name}: {layer.getName()} shape moved to ({x0 / micron:.3f}, {y0 / micron:.3f}) ({x1 / micron:.3f}, {y1 / micron:.3f}) um")
    moved.setPlacementStatus(status)
odb.write_db(db, target)
