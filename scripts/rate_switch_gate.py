#!/usr/bin/env python3
"""SDF preparation and phase summary for scripts/rate_switch_gate.sh.

sdf RAW OUT POINTS [--fault skew]
    Writes the SDF that Icarus reads: the SRAM cells, whose behavioural model has no specify paths,
    and the interconnects to or from their bus pins (which Icarus cannot address) are left out.
    With --fault skew, the output fall of the three combining NANDs of the mux is made 0.25 ns
    slower, which must take a clk_samp phase under 6.6 ns: the run then has to fail.
summary LOG POINTS CORNER FLIPS
    Reads the simulation log and the points file and prints the corner's lines. Exits 1 on a miss
    (a phase under 6.6 ns, an unknown clock, too few phases or clock changes at a mux output or
    latest sink, or a bench failure), and 2 when the corner was not measured (no phase figures, an
    output stopped through the flips, no bench verdict, SDF errors, or delays that show the SDF did
    not take effect).
"""
import re
import sys

LIMIT = 6.6
GROUPS = ("tx", "rx", "common")
# Every flip keeps the new clock for at least 4 us, 400 phases of clk_s50, so a point that runs
# through the flips sees far more than this.
PHASES_PER_FLIP = 50


def read_points(points):
    mux = {}
    sink = {}
    wires = set()
    for line in open(points):
        fields = line.split()
        if fields[0] == "mux":
            mux[fields[1]] = dict(name=fields[2], instance=fields[3], port=fields[4], ss=float(fields[5]))
        elif fields[0] == "sink":
            sink[fields[1]] = dict(name=fields[2], instance=fields[3], port=fields[4], ss=float(fields[5]),
                                   lag={"ss": float(fields[6]), "ff": float(fields[7])})
        elif fields[0] == "wire":
            wires.add(tuple(fields[2:4]))
    for group in GROUPS:
        if group not in mux or group not in sink:
            sys.exit("rate_switch_gate: FAIL (%s names no %s mux output or sink)" % (points, group))
    return mux, sink, wires


def sdf(raw, out, points, fault=None):
    mux, _, path_wires = read_points(points)
    combining = {mux[group]["instance"] for group in GROUPS}
    text = open(raw).read().rstrip()
    if not text.endswith(")"):
        sys.exit("rate_switch_gate: FAIL (%s does not end with the DELAYFILE's parenthesis)" % raw)
    head, *cells = re.split(r"(?m)^ \(CELL\n", text[:-1])
    srams = set()
    for cell in cells:
        if re.search(r'\(CELLTYPE "sky130_sram', cell):
            srams.add(re.search(r"\(INSTANCE ([^)]*)\)", cell).group(1).strip())
    bus = re.compile(r"(.*)/[^/]*\[\d+\]$")

    # Icarus looks up every pin of an interconnect by a linear search of the top scope, so the
    # 137,000 interconnects of the netlist would take hours to annotate. Kept are the wires into and
    # inside the mux and those of the clock paths from the mux outputs to the latest sinks (points
    # file, "wire" lines). Every other wire loses its own delay; its load stays in the delay of the
    # cell that drives it.
    def clock_wire(source, sink):
        if (source, sink) in path_wires:
            return True
        return source in ("clk_s75", "clk_s50", "clk_scan") or sink.startswith("u_clock_mux_") and source.startswith("u_clock_mux_")

    kept = []
    skewed = {}
    dropped = data_wires = clock_wires = 0
    path_seen = set(path_wires)
    for cell in cells:
        found = re.search(r"\(INSTANCE ([^)]*)\)", cell)
        name = found.group(1).strip() if found else ""
        if name in srams:
            continue
        # Icarus does not apply timing checks, and skipping them halves the file it parses
        cell = re.sub(r"(?ms)^  \(TIMINGCHECK\n.*?^  \)\n", "", cell)
        if fault == "skew" and name in combining:
            def later(match):
                value = float(match.group(2)) + 0.25
                return "%s(%.4f::%.4f))" % (match.group(1), value, value)
            cell, skewed[name] = re.subn(r"(\(IOPATH \S+ \S+ \([^)]*\) )\(([-0-9.]+)::[-0-9.]+\)\)", later, cell)
        lines = []
        for line in cell.splitlines(keepends=True):
            match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
            if match and any(bus.match(end) and bus.match(end).group(1) in srams for end in match.groups()):
                dropped += 1
                continue
            if match and not clock_wire(*match.groups()):
                data_wires += 1
                continue
            if match:
                clock_wires += 1
                path_seen.discard(match.groups())
            lines.append(line)
        kept.append(" (CELL\n" + "".join(lines))
    if path_seen:
        sys.exit("rate_switch_gate: FAIL (%d wires of the clock paths are not in %s, first %s)" % (len(path_seen), raw, sorted(path_seen)[0]))
    if fault == "skew":
        for name in sorted(combining):
            if not skewed.get(name):
                sys.exit("rate_switch_gate: FAIL (no IOPATH of %s to skew)" % name)
    body = head + "".join(kept).rstrip() + "\n)\n"
    if body.count("(") != body.count(")"):
        sys.exit("rate_switch_gate: FAIL (unbalanced parentheses in the SDF written from %s)" % raw)
    open(out, "w").write(body)
    print("sdf: %s, %d cells, %d clock interconnects; left out %d SRAM cells, %d SRAM bus and %d data interconnects%s" % (
        out, len(kept), clock_wires, len(srams), dropped, data_wires,
        ", fault: %d IOPATHs of %s 0.25 ns slower to fall" % (sum(skewed.values()), " ".join(sorted(skewed))) if fault else ""))


def summary(log, points, corner, flips):
    text = open(log, errors="replace").read()
    mux, sink, _ = read_points(points)
    failures = []
    unmeasured = []
    phases = {}
    for match in re.finditer(r"^GATE PHASES (\S+) highs (\d+) lows (\d+) min_high (\S+) at (\S+) min_low (\S+) at (\S+) short (\d+) unknown (\d+) clock_changes (\d+)", text, re.M):
        phases[match.group(1)] = dict(highs=int(match.group(2)), lows=int(match.group(3)), high=float(match.group(4)),
                                      low=float(match.group(6)), short=int(match.group(8)), unknown=int(match.group(9)),
                                      changes=int(match.group(10)))
    lags = {}
    for match in re.finditer(r"^GATE DELAYS (\S+) mux_after_source (\S+) (\S+) sink_after_mux (\S+) (\S+)", text, re.M):
        lags[match.group(1)] = float(match.group(4))
    least = PHASES_PER_FLIP * flips

    def figures(p):
        high = "%.3f" % p["high"] if p["highs"] else "none"
        low = "%.3f" % p["low"] if p["lows"] else "none"
        return "high %s low %s ns, %d high and %d low phases, %d clock changes" % (high, low, p["highs"], p["lows"], p["changes"])

    for group in GROUPS:
        points = (("mux_" + group, "mux output", mux[group]), ("sink_" + group, "latest sink", sink[group]))
        missing = [label for key, label, _ in points if key not in phases]
        if missing:
            unmeasured.append("no phase figures at the %s %s" % (group, " and ".join(missing)))
            continue
        for key, label, point in points:
            where = "%s/%s" % (point["name"], point["port"])
            if key.startswith("sink"):
                where += " (%.3f ns at ss)" % point["ss"]
            print("rate_switch_gate %s: %s %s %s: %s" % (corner, group, label, where, figures(phases[key])))
        for key, label, _ in points:
            if phases[key]["unknown"]:
                failures.append("%d unknown levels at the %s %s" % (phases[key]["unknown"], group, label))
        # the monitor holds the RX group enable asserted through the flips, so every output must toggle
        if not phases["mux_" + group]["highs"] and not phases["mux_" + group]["lows"]:
            print("rate_switch_gate %s: the %s output saw no phase through the flips, so the %s output and tree are NOT MEASURED" % (
                corner, group, group))
            unmeasured.append("%s output not measured, stopped through the flips" % group)
            continue
        for key, label, _ in points:
            p = phases[key]
            if p["highs"] < least or p["lows"] < least:
                failures.append("only %d high and %d low phases at the %s %s, at least %d each for %d flips" % (
                    p["highs"], p["lows"], group, label, least, flips))
            if p["short"] or (p["highs"] and p["high"] < LIMIT) or (p["lows"] and p["low"] < LIMIT):
                failures.append("%d phases under %.1f ns at the %s %s" % (max(p["short"], 1), LIMIT, group, label))
            if p["changes"] < flips * 3 // 4:
                failures.append("%d clock changes of %d flips at the %s %s" % (p["changes"], flips, group, label))
        expected = sink[group]["lag"][corner]
        lag = lags.get(group)
        if lag is None or lag > 1e8:
            unmeasured.append("no delay from the %s mux output to its latest sink" % group)
        # the SDF carries no derate, STA's arrival 5% late; half of it means the SDF was not applied
        elif lag < 0.5 * expected:
            unmeasured.append("the %s latest sink follows its mux output by %.3f ns, STA %.3f ns: the SDF did not take effect" % (group, lag, expected))
        else:
            print("rate_switch_gate %s: %s latest sink %.3f ns after its mux output (STA %.3f ns)" % (corner, group, lag, expected))

    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdict:
        unmeasured.append("no bench verdict")
    elif verdict[-1] != "PASS":
        failures.append("bench: " + verdict[-1])
    else:
        print("rate_switch_gate %s: bench checks pass" % corner)
    errors = len(re.findall(r"SDF ERROR", text))
    if errors:
        unmeasured.append("%d SDF errors" % errors)

    shortest = [(p[edge], "%s %s" % (key.split("_")[1], "mux output" if key.startswith("mux") else "latest sink"))
                for key, p in sorted(phases.items()) for edge, count in (("high", "highs"), ("low", "lows")) if p[count]]
    if shortest:
        print("rate_switch_gate %s: shortest phase %.3f ns at the %s" % ((corner,) + min(shortest)))
    if unmeasured:
        print("rate_switch_gate %s: %d flips (specification 200): NOT MEASURED (%s)" % (corner, flips, "; ".join(unmeasured + failures)))
        return 2
    print("rate_switch_gate %s: %d flips (specification 200): %s" % (
        corner, flips, "FAIL (" + "; ".join(failures) + ")" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "sdf":
        fault = sys.argv[sys.argv.index("--fault") + 1] if "--fault" in sys.argv else None
        sdf(sys.argv[2], sys.argv[3], sys.argv[4], fault)
    elif len(sys.argv) == 6 and sys.argv[1] == "summary":
        sys.exit(summary(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5])))
    else:
        sys.exit(__doc__)
