"""usage: $PYTHON_EXE tests/antenna_gds/cases.py FOLDER

Writes small layouts for scripts/antenna_gds.py, each with its verdicts by layer (FOLDER/NAME.gds and
FOLDER/expected.txt), and a pin file naming the gate's pin. A gate of 0.5 um2 (poly 0.5 um wide over
diff 1 um high) rises through licon, li1 and the cuts to a met3 wire of 300 by 0.3 um: side area
0.8 x 601.2 = 481 um2, a ratio of 962.
  long_met3         no diffusion: met3 fails (limit 400)
  diode_on_met3     a diode of 1 um2 under the wire's far end, joined by its own pads up to met3: limit 3000, passes
  diode_on_met4     the same diode, but the wire's far end is joined to it only through met4: met3
                    fails, met4 (a short jumper) passes
"""
import json
import sys
from pathlib import Path

import klayout.db as db

UM = 1000


def box(cell, layout, spec, x0, y0, x1, y1):
    cell.shapes(layout.layer(*spec)).insert(db.Box(int(x0 * UM), int(y0 * UM), int(x1 * UM), int(y1 * UM)))


DIFF, POLY, LICON, LI1, MCON, MET1, VIA, MET2, VIA2, MET3, VIA3, MET4 = (
    (65, 20), (66, 20), (66, 44), (67, 20), (67, 44), (68, 20), (68, 44), (69, 20), (69, 44), (70, 20), (70, 44),
    (71, 20))


def stack(cell, layout, x, y, top):
    """Pads from li1 up to metal 'top' (1, 2, 3 or 4) at x, y, with the cuts between."""
    pads = [(MCON, MET1), (VIA, MET2), (VIA2, MET3), (VIA3, MET4)]
    box(cell, layout, LI1, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    for cut, metal in pads[:top]:
        box(cell, layout, cut, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(cell, layout, metal, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def gate(cell, layout):
    box(cell, layout, DIFF, 0, 0, 2, 1)
    box(cell, layout, POLY, 0.75, -0.2, 1.25, 3)
    box(cell, layout, LICON, 0.915, 2.415, 1.085, 2.585)
    stack(cell, layout, 1.0, 2.5, 3)


def diode(cell, layout, x, y, top):
    box(cell, layout, DIFF, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, LICON, x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    stack(cell, layout, x, y, top)


def case(folder, name, build):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    gate(top, layout)
    build(top, layout)
    layout.write(str(folder / f"{name}.gds"))


def long_met3(cell, layout):
    box(cell, layout, MET3, 0.85, 2.35, 300.85, 2.65)


def diode_on_met3(cell, layout):
    long_met3(cell, layout)
    diode(cell, layout, 300.5, 2.5, 3)


def diode_on_met4(cell, layout):
    box(cell, layout, MET3, 0.85, 2.35, 300.85, 2.65)
    # the diode 4 um further on, its own met3 pad, and a met4 jumper over the gap
    diode(cell, layout, 304.5, 2.5, 4)
    stack(cell, layout, 300.5, 2.5, 4)
    box(cell, layout, MET4, 300.2, 2.2, 304.8, 2.8)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    case(folder, "long_met3", long_met3)
    case(folder, "diode_on_met3", diode_on_met3)
    case(folder, "diode_on_met4", diode_on_met4)
    pins = {"design": "case", "instances": [{"name": "gate", "master": "case", "block": False,
                                             "box": [0, 0, 2000, 3000],
                                             "pins": [{"pin": "A", "net": "wire", "io": "INPUT",
                                                       "shapes": [["li1", 700, 2200, 1300, 2800]]}]}]}
    (folder / "pins.json").write_text(json.dumps(pins))
    (folder / "expected.txt").write_text(
        "long_met3 li1 PASS met1 PASS met2 PASS met3 FAIL met4 PASS met5 PASS\n"
        "diode_on_met3 li1 PASS met1 PASS met2 PASS met3 PASS met4 PASS met5 PASS\n"
        "diode_on_met4 li1 PASS met1 PASS met2 PASS met3 FAIL met4 PASS met5 PASS\n")


if __name__ == "__main__":
    main()
