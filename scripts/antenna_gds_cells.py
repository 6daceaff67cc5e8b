"""usage: $PYTHON_EXE scripts/antenna_gds_cells.py LEF GDS

Holds the gate area that a cell LEF gives each input pin (ANTENNAGATEAREA, none counting as 0) to the
gate area that the cell's layout joins to that pin through li1 and met1 (poly over diff, through licon,
li1, mcon and met1), for every cell of the LEF that has an input pin. check_antennas and
repair_antennas know a cell only by its LEF, so a pin whose LEF overstates its gate lets them pass a
net that the GDS fails. Prints each pin whose figures differ by more than 0.002 um2 and fails on any,
on a pin without a label in the layout, or on a cell without a layout.
"""
import re
import sys

import klayout.db as db


def lef_pins(path):
    pins = {}
    text = open(path).read()
    for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
        for pin, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", body, re.S):
            if not re.search(r"DIRECTION INPUT", pin_body) or re.search(r"USE (POWER|GROUND)", pin_body):
                continue
            area = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)
            pins[(name, pin)] = float(area.group(1)) if area else 0.0
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    pins = lef_pins(sys.argv[1])
    if not pins:
        sys.exit(f"antenna_gds_cells: no input pin in {sys.argv[1]}")
    layout = db.Layout()
    layout.read(sys.argv[2])
    faults, checked = [], 0
    for cell_name in sorted({cell for cell, _ in pins}):
        cell = layout.cell(cell_name)
        if cell is None:
            faults.append(f"{cell_name}: no layout")
            continue
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))

        def layer(a, b, name):
            index = layout.find_layer(a, b)
            return l2n.make_layer(index, name) if index is not None else l2n.make_layer(name)

        diff, poly, licon = layer(65, 20, "diff"), layer(66, 20, "poly"), layer(66, 44, "licon")
        li1, mcon, met1 = layer(67, 20, "li1"), layer(67, 44, "mcon"), layer(68, 20, "met1")
        gate = diff & poly
        l2n.register(gate, "gate")
        for region in (gate, poly, licon, li1, mcon, met1):
            l2n.connect(region)
        for a, b in ((gate, poly), (poly, licon), (licon, li1), (li1, mcon), (mcon, met1)):
            l2n.connect(a, b)
        l2n.extract_netlist()
        found = set()
        for spec, region in (((67, 5), li1), ((67, 16), li1), ((68, 5), met1), ((68, 16), met1)):
            index = layout.find_layer(*spec)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if not shape.is_text():
                    continue
                key = (cell_name, shape.text.string)
                if key not in pins or key in found:
                    continue
                net = l2n.probe_net(region, db.Point(shape.text.trans.disp.x, shape.text.trans.disp.y))
                if net is None:
                    continue
                found.add(key)
                drawn = l2n.shapes_of_net(net, gate, True).merged().area() * 1e-6
                checked += 1
                if abs(drawn - pins[key]) > 0.002:
                    faults.append(f"{cell_name}/{key[1]}: gate area {pins[key]:.4f} um2 in the LEF,"
                                  f" {drawn:.4f} um2 in the layout")
        for key in sorted(k for k in pins if k[0] == cell_name and k not in found):
            faults.append(f"{key[0]}/{key[1]}: no label on li1 or met1 in the layout")
    for fault in faults:
        print(f"antenna_gds_cells: {fault}")
    print(f"antenna_gds_cells: {checked} input pins of {len({c for c, _ in pins})} cells compared, {len(faults)} faults")
    sys.exit(1 if faults or checked == 0 else 0)


if __name__ == "__main__":
    main()
