"""usage: $PYTHON_EXE scripts/antenna_gds.py GDS TOP PINS_JSON REPORT [THREADS]

Antenna check of the streamed layout with the SRAMs' drawn metal, gates and diffusion, which
check_antennas cannot see (it reads a macro's LEF only). For each of li1 and met1 to met5 the layout is
traced again with only the layers up to that one, as the wafer stands when that layer is etched: poly,
licon, li1, and each metal with the cut below it. On each net so formed the side area of that one layer
(perimeter of the merged shapes times the technology LEF's THICKNESS) over the gate area (poly over
diff) is held to the technology LEF's ANTENNADIFFSIDEAREARATIO of the diffusion that the same net
joins (diff outside poly, through licon). A driver or diode therefore counts only from the layer that
joins it. Cuts are not checked.

The LEF's limit is piecewise linear in the diffusion area d: 75 / 400 up to d = 0.0125 um2, then up to
85.125 / 2609 at 0.0225 um2, then 75 + 450 d / 2600 + 400 d (li1 / metals). The check holds a net
without diffusion to the first figure and a net with diffusion to the last line, which is exact as
long as no joined diffusion is smaller than 0.0225 um2; the smallest joined diffusion is measured, and
the check fails if it is smaller.

PINS_JSON (scripts/antenna_gds_pins.py, from the same layout's database) names the gates: a gate's
net is matched to the instance pins whose shapes it overlaps. Prints one ITEM line a layer,
antenna_gds_LAYER, and writes every finding to REPORT.
"""
import json
import sys
import time
from collections import defaultdict

import klayout.db as db

# GDS layer/datatype of the sky130 drawing and pin layers
DIFF, TAP, POLY, LICON = (65, 20), (65, 44), (66, 20), (66, 44)
CONDUCTORS = [  # name, drawing, pin, cut below it, thickness from the technology LEF, limit without
    # diffusion, and intercept and slope of the limit's last segment
    ("li1", (67, 20), (67, 16), None, 0.1, 75.0, 75.0, 450.0),
    ("met1", (68, 20), (68, 16), (67, 44), 0.35, 400.0, 2600.0, 400.0),
    ("met2", (69, 20), (69, 16), (68, 44), 0.35, 400.0, 2600.0, 400.0),
    ("met3", (70, 20), (70, 16), (69, 44), 0.8, 400.0, 2600.0, 400.0),
    ("met4", (71, 20), (71, 16), (70, 44), 0.8, 400.0, 2600.0, 400.0),
    ("met5", (72, 20), (72, 16), (71, 44), 1.2, 400.0, 2600.0, 400.0),
]
SMALLEST_DIFFUSION = 0.0225  # um2, where the limit's last segment begins


def pwl_limit(conductor, diffusion):
    """The technology LEF's piecewise-linear limit, for the report."""
    _, _, _, _, _, first, intercept, slope = conductor
    points = [(0.0, first), (0.0125, first), (0.0225, intercept + slope * 0.0225), (22.5, intercept + slope * 22.5)]
    if diffusion >= points[-1][0]:
        x0, y0 = points[-2]
        x1, y1 = points[-1]
        return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= diffusion <= x1:
            return y0 if x1 == x0 else y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    raise ValueError(diffusion)


class Pins:
    """Instance pin shapes from the database, in buckets of 20 um for lookup."""

    STEP = 20000

    def __init__(self, path):
        data = json.load(open(path))
        self.buckets = defaultdict(list)
        self.count = 0
        for inst in data["instances"]:
            for pin in inst["pins"]:
                for layer, x0, y0, x1, y1 in pin["shapes"]:
                    entry = (inst["name"], pin["pin"], pin["net"], pin["io"], layer, db.Box(x0, y0, x1, y1),
                             inst["block"])
                    self.count += 1
                    for bx in range(x0 // self.STEP, x1 // self.STEP + 1):
                        for by in range(y0 // self.STEP, y1 // self.STEP + 1):
                            self.buckets[(bx, by)].append(entry)
        if self.count == 0:
            sys.exit("antenna_gds: no pin shapes in " + path)

    def touching(self, regions):
        """Pins whose shape overlaps a shape of the net on the pin's layer."""
        found = {}
        for layer, region in regions.items():
            for polygon in region.each():
                box = polygon.bbox()
                for bx in range(box.left // self.STEP, box.right // self.STEP + 1):
                    for by in range(box.bottom // self.STEP, box.top // self.STEP + 1):
                        for entry in self.buckets.get((bx, by), ()):
                            if entry[4] != layer or not entry[5].overlaps(box):
                                continue
                            key = (entry[0], entry[1])
                            if key not in found and not (db.Region(entry[5]) & db.Region(polygon)).is_empty():
                                found[key] = entry
        return list(found.values())


def inner_point(polygon):
    return polygon.decompose_trapezoids()[0].bbox().center()


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    gds, top_name, pins_path, report_path = sys.argv[1:5]
    threads = int(sys.argv[5]) if len(sys.argv) == 6 else 4
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"antenna_gds: no cell {top_name} in {gds}")
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"antenna_gds: database unit {layout.dbu} um, 0.001 expected")
    pins = Pins(pins_path)
    index = {}
    for spec in [DIFF, TAP, POLY, LICON] + [c[1] for c in CONDUCTORS] + [c[2] for c in CONDUCTORS] + \
            [c[3] for c in CONDUCTORS if c[3]]:
        index[spec] = layout.find_layer(*spec)
        if index[spec] is None and spec in (DIFF, POLY, LICON):
            sys.exit(f"antenna_gds: the layout has no layer {spec[0]}/{spec[1]}")
        if index[spec] is None and spec[1] != 16:
            print(f"antenna_gds: the layout has no shape on layer {spec[0]}/{spec[1]}")

    report = open(report_path, "w")
    report.write(f"# antenna check of {gds} (cell {top_name}), scripts/antenna_gds.py\n")
    report.write("# layer\tnet\tratio\tlimit\tgate_um2\tdiffusion_um2\tside_um2\tgates\n")
    results = []
    for step, conductor in enumerate(CONDUCTORS):
        name, drawing, pin, _, thickness, first, intercept, slope = conductor
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = threads

        def layer(spec, label):
            if index.get(spec) is None:
                return l2n.make_layer(label)
            return l2n.make_layer(index[spec], label)

        diff, poly, licon = layer(DIFF, "diff"), layer(POLY, "poly"), layer(LICON, "licon")
        gate = diff & poly
        sd = diff - poly
        l2n.register(gate, "gate")
        l2n.register(sd, "sd")
        for region in (gate, poly, licon, sd):
            l2n.connect(region)
        l2n.connect(gate, poly)
        l2n.connect(poly, licon)
        l2n.connect(sd, licon)
        below = licon
        metals = []
        for conductor_below in CONDUCTORS[:step + 1]:
            c_name, c_drawing, c_pin, c_cut, *_ = conductor_below
            metal = layer(c_drawing, c_name + "_drawing") + layer(c_pin, c_name + "_pin")
            l2n.register(metal, c_name)
            l2n.connect(metal)
            if c_cut is not None:
                cut = layer(c_cut, c_name + "_cut")
                l2n.connect(cut)
                l2n.connect(below, cut)
                l2n.connect(cut, metal)
            else:
                l2n.connect(below, metal)
            below = metal
            metals.append((c_name, metal))
        metal = below
        l2n.extract_netlist()

        # every diffusion that licon joins, however a net gathers them, is at least this large
        small = sd.interacting(licon).merged().with_area(None, int(SMALLEST_DIFFUSION * 1e6), False)
        if not small.is_empty():
            print(f"ITEM antenna_gds_{name} FAIL {small.count()} joined diffusions under {SMALLEST_DIFFUSION} um2,"
                  " where the limit is not linear and this check does not judge it")
            continue

        # antenna_check measures in um and um2: gate area as is, metal as perimeter times thickness
        factor = thickness
        texts = db.Texts()
        without = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, factor, first, [sd], texts)
        with_diffusion = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, factor, intercept,
                                           [[sd, slope]], texts)
        markers = (without + with_diffusion).merged()
        nets = {}
        for polygon in markers.each():
            net = l2n.probe_net(metal, inner_point(polygon))
            if net is None:
                print(f"ITEM antenna_gds_{name} FAIL a marker at {polygon.bbox().center()} lies on no net")
                break
            nets.setdefault((net.circuit().name, net.cluster_id), net)
        findings = []
        for net in nets.values():
            gates = l2n.shapes_of_net(net, gate, True)
            side = l2n.shapes_of_net(net, metal, True).merged().perimeter() * thickness * 1e-3
            gate_area = gates.merged().area() * 1e-6
            diffusion = l2n.shapes_of_net(net, sd, True).merged().area() * 1e-6
            ratio = side / gate_area if gate_area > 0 else float("inf")
            limit = pwl_limit(conductor, diffusion)
            if ratio <= limit:
                continue
            shapes = {c_name: l2n.shapes_of_net(net, region, True) for c_name, region in metals}
            touched = pins.touching(shapes)
            inputs = sorted(f"{e[0]}/{e[1]}" for e in touched if e[3] in ("INPUT", "INOUT"))
            names = sorted({e[2] for e in touched})
            findings.append((ratio / limit, name, ",".join(names) or "(no pin)", ratio, limit, gate_area, diffusion,
                             side, " ".join(inputs) or "(gates inside a macro only)"))
        findings.sort(reverse=True)
        for _, *fields in findings:
            report.write("{}\t{}\t{:.0f}\t{:.0f}\t{:.4f}\t{:.4f}\t{:.2f}\t{}\n".format(*fields))
        report.flush()
        results.append((name, findings))
        worst = findings[0] if findings else None
        note = (f"{len(findings)} nets over the limit; worst {worst[2]} {worst[3]:.0f} against {worst[4]:.0f}"
                if worst else "no net over the limit")
        print(f"ITEM antenna_gds_{name} {'FAIL' if findings else 'PASS'} {note} ({texts.count()} clusters flagged"
              f" before the piecewise limit, {time.time() - start:.0f} s)", flush=True)
    report.close()


if __name__ == "__main__":
    main()
