"""Holds a floorplan and a placed database to the floorplan, pin and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb
Each item prints one line, ITEM KEY PASS|FAIL FIGURE, and its key is the one that signoff/pending uses.
"""

import re
import sys
from pathlib import Path

import odb

ASPECT = 1.6
UTILIZATION = (44.0, 45.0)
MARGIN = 10.0
CHANNEL = 60.0
KEEP_OUT = 5.0
TOP_EDGE_PITCH, TOP_EDGE_OFFSET = 6.9, 0.8
BAND_HEIGHT = (800.0, 1000.0)
PORT_FLOP_DISTANCE = 50.0
CHAINS = 8
TOP_SIGNAL_LAYER = "met4"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# instance, bank row, column, orientation
MACROS = {
    "u_txbuf0": ("tx_near", 0, "R0"),
    "u_txbuf1": ("tx_near", 1, "R0"),
    "u_txbuf2": ("tx_far", 0, "R0"),
    "u_txbuf3": ("tx_far", 1, "MX"),
    "u_delay": ("det_near", 0, "MX"),
    "u_prod0": ("det_near", 1, "MX"),
    "u_prod1": ("det_far", 0, "MX"),
    "u_prod2": ("det_far", 1, "R0"),
    "u_template": ("template", 1, "R0"),
}
EDGES = [
    ("west", re.compile(r"^(adc_|dac_|agc_|clk_s75$|clk_s50$|rst_samp_n$)")),
    ("east", re.compile(r"^(tx_|rx_|clk_phy$|rst_phy_n$)")),
    ("north", re.compile(r"^(reg_|clk_host$|rst_host_n$|mains_zc$|rate_sel$)")),
    ("south", re.compile(r"^(scan_|clk_scan$|test_mode$)")),
]
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")

results = []


def check(key, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print(f"ITEM {key} {'PASS' if ok else 'FAIL'} {detail}")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def macros_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.match(r"^(u_\w+)[./]u_macro$", inst.getName())
            found[match[1] if match else inst.getName()] = inst
    return found


def outline(block):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check("floorplan_outline", abs(height / width - ASPECT) < 1e-4 and height > width,
          f"die {width:.1f} x {height:.1f} um, {height / width:.4f}:1, long edges {'west and east' if height > width else 'north and south'}")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    check("floorplan_core_margin", all(MARGIN - 0.01 <= m <= MARGIN + 2.72 for m in margins),
          "left, bottom, right, top " + ", ".join(f"{m:.2f}" for m in margins) + f" um (fixed {MARGIN:g} um, rows end within a row height)")


def utilization(block):
    core = box(block, block.getCoreArea())
    area = {"cells": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        area["macros" if master.isBlock() else "cells"] += size
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * (area["cells"] + area["macros"]) / core_area
    check("floorplan_utilization", UTILIZATION[0] <= percent <= UTILIZATION[1],
          f"{percent:.2f}% of {core_area / 1e6:.3f} mm2 (synthesized cells {area['cells'] / 1e6:.3f} mm2, macros {area['macros'] / 1e6:.3f} mm2), "
          f"target {UTILIZATION[1]:g}%")


def macro_placement(block):
    core = box(block, block.getCoreArea())
    found = macros_of(block)
    check("floorplan_macro_instances", sorted(found) == sorted(MACROS), f"{len(found)} macros: {', '.join(sorted(found))}")
    boxes, wrong, unfixed, offset = {}, [], [], []
    for name, inst in found.items():
        boxes[name] = box(block, inst.getBBox())
        if name in MACROS and inst.getOrient() != MACROS[name][2]:
            wrong.append(f"{name} {inst.getOrient()} (wants {MACROS[name][2]})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            unfixed.append(f"{name} {inst.getPlacementStatus()}")
        remainder = (boxes[name][3] - TOP_EDGE_OFFSET) % TOP_EDGE_PITCH
        if min(remainder, TOP_EDGE_PITCH - remainder) > 0.003:
            offset.append(f"{name} top at {boxes[name][3]:.3f}")
    check("floorplan_macro_orientation", not wrong, ", ".join(wrong) or "near rows turn port 0 to the band, far rows as the floorplan turns them")
    check("floorplan_macro_status", not unfixed, ", ".join(unfixed) or "every macro is fixed")
    check("floorplan_macro_top_edges", not offset, ", ".join(offset) or f"every top edge {TOP_EDGE_OFFSET:g} um above a multiple of {TOP_EDGE_PITCH:g} um")

    # channels: 60 um between any two macros that face each other, and from the core edges
    close = []
    names = sorted(boxes)
    for i, one in enumerate(names):
        a = boxes[one]
        for side, gap in (("west", a[0] - core[0]), ("south", a[1] - core[1]), ("north", core[3] - a[3])):
            if gap < CHANNEL - 0.01:
                close.append(f"{one} {gap:.2f} um from the {side} core edge")
        for other in names[i + 1:]:
            b = boxes[other]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if max(dx, dy) < CHANNEL - 0.01:
                close.append(f"{one} and {other} {max(dx, dy):.2f} um apart")
    check("floorplan_channels", not close, ", ".join(close) or f"every macro at least {CHANNEL:g} um from the others and from the core edges it faces")

    if sorted(found) != sorted(MACROS):
        return None
    rows = {}
    for name, (row, column, _) in MACROS.items():
        rows.setdefault(row, []).append(boxes[name])
    bottom = {row: min(b[1] for b in items) for row, items in rows.items()}
    top = {row: max(b[3] for b in items) for row, items in rows.items()}
    stacked = top["template"] < bottom["det_far"] and top["det_far"] < bottom["det_near"] and top["det_near"] < bottom["tx_near"] \
        and top["tx_near"] < bottom["tx_far"]
    band = (top["det_near"], bottom["tx_near"])
    check("floorplan_banks", stacked and BAND_HEIGHT[0] <= band[1] - band[0] <= BAND_HEIGHT[1],
          f"template, detector bank, band {band[0]:.1f} to {band[1]:.1f} um ({band[1] - band[0]:.1f} um tall), transmit bank, from south to north")
    columns = {}
    for name, (row, column, _) in MACROS.items():
        columns.setdefault(column, []).append(boxes[name][0])
    aligned = all(max(xs) - min(xs) < 0.01 for xs in columns.values())
    check("floorplan_columns", aligned, ", ".join(f"column {c} at x = {min(xs):.2f}" for c, xs in sorted(columns.items())))
    return {"band": band, "east_right": max(b[2] for b in boxes.values())}


def keep_outs(block, geometry):
    found = macros_of(block)
    halos = [(name, box(block, inst.getBBox())) for name, inst in found.items()]

    def near_macro(b):
        for name, m in halos:
            if b[0] < m[2] + KEEP_OUT - 0.01 and m[0] - KEEP_OUT + 0.01 < b[2] and b[1] < m[3] + KEEP_OUT - 0.01 and m[1] - KEEP_OUT + 0.01 < b[3]:
                return name
        return None

    rows = [near_macro(box(block, row.getBBox())) for row in block.getRows()]
    check("floorplan_rows_around_macros", not any(rows), f"{sum(map(bool, rows))} rows within {KEEP_OUT:g} um of a macro")
    hard = [box(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    bare = [name for name, m in halos if not any(h[0] <= m[0] - KEEP_OUT + 0.01 and h[1] <= m[1] - KEEP_OUT + 0.01
                                                  and h[2] >= m[2] + KEEP_OUT - 0.01 and h[3] >= m[3] + KEEP_OUT - 0.01 for h in hard)]
    check("floorplan_macro_blockages", not bare, ", ".join(bare) or f"a hard placement blockage covers every macro and {KEEP_OUT:g} um around it")
    if legalized(block):
        cells = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and near_macro(box(block, inst.getBBox()))]
        check("floorplan_cells_around_macros", not cells, f"{len(cells)} cells within {KEEP_OUT:g} um of a macro" + (f", for example {cells[0]}" if cells else ""))
    else:
        print("note floorplan_cells_around_macros not judged, since the cells are not legalized yet")
    soft = [box(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    inside = []
    for b in soft:
        between = [name for name, m in halos if (b[0] >= m[2] - 0.01 or b[2] <= m[0] + 0.01 or b[1] >= m[3] - 0.01 or b[3] <= m[1] + 0.01)]
        if len(between) == len(halos):
            inside.append(b)
    check("floorplan_channel_blockages", len(soft) >= 6 and len(inside) == len(soft),
          f"{len(soft)} soft blockages beside the banks, {len(inside)} of them clear of every macro")


def legalized(block):
    """Whether every movable standard cell stands on a site of a row."""
    sites = {}
    for row in block.getRows():
        x, y = row.getOrigin()
        sites[y] = (x, row.getSite().getWidth())
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"):
            continue
        x, y = inst.getLocation()
        if y not in sites or (x - sites[y][0]) % sites[y][1]:
            return False
    return True


def pins(block, geometry):
    die = box(block, block.getDieArea())
    wrong, layers, unplaced = [], set(), []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next((e for e, pattern in EDGES if pattern.search(name)), None)
        bpins = list(bterm.getBPins())
        if not bpins:
            unplaced.append(name)
            continue
        shapes = [b for p in bpins for b in p.getBoxes()]
        layers.update(s.getTechLayer().getName() for s in shapes)
        x0, y0, x1, y1 = box(block, shapes[0])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        on = {"west": x0 <= die[0] + 0.01, "east": x1 >= die[2] - 0.01, "south": y0 <= die[1] + 0.01, "north": y1 >= die[3] - 0.01}
        where = edge is not None and on[edge]
        if where and geometry and edge in ("west", "east"):
            where = geometry["band"][0] <= y <= geometry["band"][1]
        if where and geometry and edge in ("north", "south"):
            where = x >= geometry["east_right"] + CHANNEL - 0.01
        if not where:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f}) wants the {edge or 'no'} edge")
    check("floorplan_pin_sides", not wrong and not unplaced,
          ", ".join(wrong[:5] + unplaced[:5]) or "converter and PHY pins in the band's span on the west and east edges, register port and scan beside the east strip on the north and south edges")
    high = [layer for layer in layers if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
    check("floorplan_pin_layers", not high, f"signal pins on {', '.join(sorted(layers))}")


def port_flops(block):
    far = []
    count = 0
    for bterm in block.getBTerms():
        if not re.match(r"^(adc_data|dac_data|agc_gain)\[", bterm.getName()):
            continue
        flop = follow_buffers(bterm.getNet(), bterm.getIoType() == "INPUT")
        shapes = [b for p in bterm.getBPins() for b in p.getBoxes()]
        if flop is None or not shapes:
            far.append(f"{bterm.getName()} has no port flop")
            continue
        count += 1
        px0, py0, px1, py1 = box(block, shapes[0])
        fx0, fy0, fx1, fy1 = box(block, flop.getBBox())
        distance = abs((px0 + px1) / 2 - (fx0 + fx1) / 2) + abs((py0 + py1) / 2 - (fy0 + fy1) / 2)
        if distance > PORT_FLOP_DISTANCE:
            far.append(f"{flop.getName()} {distance:.1f} um from {bterm.getName()}")
    check("floorplan_port_flops", not far and count == 30,
          ", ".join(far[:5]) or f"{count} flops within {PORT_FLOP_DISTANCE:g} um of their pins (Manhattan)")


def follow_buffers(net, inward):
    """The flop behind a port, through buffers and delay cells."""
    for _ in range(8):
        if net is None:
            return None
        terms = [t for t in net.getITerms() if (t.isInputSignal() if inward else t.isOutputSignal())]
        flops = [t.getInst() for t in terms if "__sdf" in t.getInst().getMaster().getName() or "__df" in t.getInst().getMaster().getName()]
        if flops:
            return flops[0]
        buffers = [t.getInst() for t in terms if BUFFER.search(t.getInst().getMaster().getName())]
        if not buffers:
            return None
        pin = "X" if inward else "A"
        net = buffers[0].findITerm(pin).getNet()
    return None


def routing_layers(block):
    settings = Path("flow/rc.tcl").read_text()
    stated = {kind: found[1] for kind in ("signal", "clock")
              if (found := re.search(rf"set_routing_layers\b.*-{kind}\s+\w+-(\w+)", settings))}
    high = {kind: layer for kind, layer in stated.items() if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)}
    check("floorplan_routing_layers", set(stated) == {"signal", "clock"} and not high,
          ", ".join(f"{kind} up to {layer}" for kind, layer in sorted(stated.items())) or "no set_routing_layers in flow/rc.tcl")
    wired, above = 0, []
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > LAYERS.index(TOP_SIGNAL_LAYER):
                above.append(net.getName())
                break
    check("floorplan_signal_wires", not above, f"{wired} routed signal nets, {len(above)} with wires above {TOP_SIGNAL_LAYER}")


def clock_domain(inst, cache={}):
    if inst.getName() in cache:
        return cache[inst.getName()]
    iterm = inst.findITerm("CLK")
    edge = "rising"
    if iterm is None:
        iterm = inst.findITerm("CLK_N") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
        edge = "falling" if iterm.getMTerm().getName() in ("CLK_N", "GATE_N") else "rising"
    net = iterm.getNet()
    root = None
    for _ in range(64):
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            root = net.getBTerms()[0].getName() if net.getBTerms() else "undriven"
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if re.fullmatch(r"u_clock_mux\.u_combine_(tx|rx|common)", cell.getName()):
            root = "clk_samp"
            break
        if re.search(r"__s?dlclkp_", master):
            pin = "CLK"
        elif re.search(r"__mux2_", master):
            pin = "A0"
        elif re.search(r"__(clk)?inv", master):
            pin, edge = "A", "falling" if edge == "rising" else "rising"
        elif BUFFER.search(master):
            pin = "A"
        else:
            root = f"{cell.getName()} ({master})"
            break
        net = cell.findITerm(pin).getNet()
    cache[inst.getName()] = (root, edge)
    return root, edge


def feeds_flop(inst):
    """Whether the flop's output feeds the data input of a flop on the same clock, as a synchronizer's first stage does."""
    return any(t.isInputSignal() and t.getMTerm().getName() == "D" and "__sdf" in t.getInst().getMaster().getName()
               and clock_domain(t.getInst()) == clock_domain(inst) for t in inst.findITerm("Q").getNet().getITerms())


def scan_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if "__sdf" in inst.getMaster().getName()}
    plain = [inst.getName() for inst in block.getInsts() if re.search(r"__df[a-z]+_\d+$", inst.getMaster().getName())]
    check("floorplan_scan_flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops")
    seen, lengths, faults = set(), [], []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net, previous, length, last = start.getNet(), None, 0, None
        for _ in range(len(flops) + 1000):
            if net is None:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            steps, ends = scan_steps(net, end)
            if len(steps) + ends > 1:
                faults.append(f"chain {chain} forks at net {net.getName()}")
                break
            if ends:
                break
            if not steps:
                faults.append(f"chain {chain} ends at net {net.getName()} after {length} flops, not at scan_out")
                break
            inst = steps[0].getInst()
            name = inst.getMaster().getName()
            if "__dlx" in name:
                previous = ("lockup", previous)
                net = inst.findITerm("Q").getNet()
                continue
            domain = clock_domain(inst)
            if previous is not None:
                locked = isinstance(previous, tuple) and previous[0] == "lockup"
                before = clock_domain(previous[1]) if locked else clock_domain(previous)
                half_cycle = before[1] == "falling" and domain[1] == "rising"
                if before != domain and not locked and not half_cycle:
                    faults.append(f"chain {chain} goes from {before} to {domain} at {inst.getName()} without a lockup latch")
                if before != domain and locked and half_cycle:
                    faults.append(f"chain {chain} has a lockup latch from {before} to {domain} at {inst.getName()}, which opens on the capturing edge")
                leaving = previous[1] if locked else previous
                if before != domain and feeds_flop(leaving):
                    faults.append(f"chain {chain} leaves {before} from {leaving.getName()}, which may be a synchronizer's first stage")
            if inst.getName() in seen:
                faults.append(f"{inst.getName()} is on two chains")
            seen.add(inst.getName())
            length += 1
            last = inst
            previous = inst
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if last is not None and feeds_flop(last):
            faults.append(f"chain {chain} ends on {last.getName()}, which may be a synchronizer's first stage")
        if last is not None and clock_domain(last)[0] != "clk_samp":
            faults.append(f"chain {chain} ends on {last.getName()} in {clock_domain(last)[0]}, which no functional mode times to scan_out")
    missing = len(flops) - len(seen)
    check("floorplan_scan_chains", not faults and not missing and len(lengths) == CHAINS,
          "; ".join(faults[:5]) or f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {missing} flops on no chain")
    if lengths:
        check("floorplan_chain_balance", max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)), f"lengths {', '.join(map(str, lengths))}")


def scan_steps(net, end):
    """The scan inputs and lockup latches that a net reaches through buffers and delay cells, and
    whether it reaches the chain's scan_out port. Hold buffers on the functional fan-out of a flop
    lead nowhere and are passed over."""
    found, ends, pending, visited = [], False, [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ends = ends or end in list(current.getBTerms())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if term.getMTerm().getName() == "SCD" or (term.getMTerm().getName() == "D" and "__dlx" in master):
                found.append(term)
            elif BUFFER.search(master):
                pending.append(term.getInst().findITerm("X").getNet())
    return found, ends


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")
    start, placed = load(sys.argv[1]), load(sys.argv[2])
    outline(start)
    utilization(start)
    geometry = macro_placement(placed)
    keep_outs(placed, geometry)
    pins(placed, geometry)
    port_flops(placed)
    routing_layers(placed)
    scan_chains(placed)
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
