#!/usr/bin/env python3
"""SDF preparation and phase summary for scripts/rate_switch_gate.sh.

sdf RAW OUT POINTS [--fault skew --instance NAME]
    Writes the SDF that Icarus reads: the SRAM cells, whose behavioural model has no specify paths,
    and the interconnects to or from their bus pins (which Icarus cannot address) are left out.
    With --fault skew, the output fall of the named instance (the clk_samp mux NAND) is made 0.25 ns
    slower, which must take a clk_samp phase under 6.6 ns: the run then has to fail.
summary LOG POINTS CORNER FLIPS
    Reads the simulation log and the points file and prints the corner's summary line; exits 1 on a
    failure (a phase under 6.6 ns, an unknown clock, too few clock changes, a bench failure, no
    verdict, or delays that show the SDF did not take effect).
"""
import re
import sys

LIMIT = 6.6


def sdf(raw, out, points, fault=None, instance=None):
    path_wires = set()
    for line in open(points):
        if line.startswith("wire "):
            path_wires.add(tuple(line.split()[1:3]))
    mux_prefix = [line.split()[2] for line in open(points) if line.startswith("mux ")][0].rsplit("_", 1)[0]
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
    # inside the mux (its instances start with mux_prefix) and those of the clock path from the mux
    # output to the latest sink (points file, "wire" lines). Every other wire loses its own delay; its
    # load stays in the delay of the cell that drives it.
    def clock_wire(source, sink):
        if (source, sink) in path_wires:
            return True
        return source in ("clk_s75", "clk_s50", "clk_scan") or sink.startswith(mux_prefix) and source.startswith(mux_prefix)
    kept = []
    skewed = dropped = data_wires = clock_wires = 0
    path_seen = set(path_wires)
    for cell in cells:
        found = re.search(r"\(INSTANCE ([^)]*)\)", cell)
        name = found.group(1).strip() if found else ""
        if name in srams:
            continue
        # Icarus does not apply timing checks, and skipping them halves the file it parses
        cell = re.sub(r"(?ms)^  \(TIMINGCHECK\n.*?^  \)\n", "", cell)
        if fault == "skew" and name == instance:
            def later(match):
                value = float(match.group(2)) + 0.25
                return "%s(%.4f::%.4f))" % (match.group(1), value, value)
            cell, skewed = re.subn(r"(\(IOPATH \S+ \S+ \([^)]*\) )\(([-0-9.]+)::[-0-9.]+\)\)", later, cell)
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
        sys.exit("rate_switch_gate: FAIL (%d wires of the clock path are not in %s, first %s)" % (len(path_seen), raw, sorted(path_seen)[0]))
    if fault == "skew" and not skewed:
        sys.exit("rate_switch_gate: FAIL (no IOPATH of %s to skew)" % instance)
    body = head + "".join(kept).rstrip() + "\n)\n"
    if body.count("(") != body.count(")"):
        sys.exit("rate_switch_gate: FAIL (unbalanced parentheses in the SDF written from %s)" % raw)
    open(out, "w").write(body)
    print("sdf: %s, %d cells, %d clock interconnects; left out %d SRAM cells, %d SRAM bus and %d data interconnects%s" % (
        out, len(kept), clock_wires, len(srams), dropped, data_wires,
        ", fault: %d IOPATHs of %s 0.25 ns slower to fall" % (skewed, instance) if fault else ""))


def summary(log, points, corner, flips):
    text = open(log, errors="replace").read()
    point = {}
    for line in open(points):
        key, *rest = line.split()
        point[key] = rest
    failures = []
    phases = {}
    for match in re.finditer(r"^GATE PHASES (\S+) highs (\d+) lows (\d+) min_high (\S+) at (\S+) min_low (\S+) at (\S+) short (\d+) unknown (\d+) clock_changes (\d+)", text, re.M):
        name = match.group(1)
        phases[name] = dict(highs=int(match.group(2)), lows=int(match.group(3)), high=float(match.group(4)),
                            high_at=float(match.group(5)), low=float(match.group(6)), low_at=float(match.group(7)),
                            short=int(match.group(8)), unknown=int(match.group(9)), changes=int(match.group(10)))
    for name in ("mux_output", "latest_sink"):
        if name not in phases:
            failures.append("no phase figures at the %s" % name)
            continue
        p = phases[name]
        if p["highs"] < 1000 or p["lows"] < 1000:
            failures.append("only %d high and %d low phases at the %s" % (p["highs"], p["lows"], name))
        if p["high"] < LIMIT or p["low"] < LIMIT or p["short"]:
            failures.append("%d phases under %.1f ns at the %s" % (max(p["short"], 1), LIMIT, name))
        if p["unknown"]:
            failures.append("%d unknown levels at the %s" % (p["unknown"], name))
        if p["changes"] < flips * 3 // 4:
            failures.append("%d clock changes of %d flips at the %s" % (p["changes"], flips, name))
    delays = re.search(r"^GATE DELAYS mux_after_source (\S+) (\S+) sink_after_mux (\S+) (\S+)", text, re.M)
    sink_lag = None
    if not delays:
        failures.append("no delay figures")
    else:
        sink_lag = float(delays.group(3))
        column = 3 if corner == "ss" else 4
        expected = float(point["sink"][column]) - float(point["mux"][column])
        # the SDF carries no derate, STA's arrival 5% late; half of it means the SDF was not applied
        if sink_lag < 0.5 * expected:
            failures.append("the latest sink follows the mux output by %.3f ns, STA %.3f ns: the SDF did not take effect" % (sink_lag, expected))
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdict:
        failures.append("no bench verdict")
    elif verdict[-1] != "PASS":
        failures.append("bench: " + verdict[-1])
    errors = len(re.findall(r"SDF ERROR", text))
    if errors:
        failures.append("%d SDF errors" % errors)
    mux = phases.get("mux_output", {})
    sink = phases.get("latest_sink", {})
    for p in (mux, sink):
        if not p.get("highs"):
            p["high"] = 0.0
        if not p.get("lows"):
            p["low"] = 0.0
    line = ("rate_switch_gate %s: %d flips (specification 200), mux output high %.3f low %.3f ns, latest sink %s high %.3f low %.3f ns, "
            "%d and %d phases, %d clock changes, sink %.3f ns after the mux output: %s") % (
        corner, flips, mux.get("high", 0), mux.get("low", 0), point["sink"][0] + "/" + point["sink"][2],
        sink.get("high", 0), sink.get("low", 0), mux.get("highs", 0) + mux.get("lows", 0),
        sink.get("highs", 0) + sink.get("lows", 0), mux.get("changes", 0), sink_lag if sink_lag and sink_lag < 1e8 else 0.0,
        "FAIL (" + "; ".join(failures) + ")" if failures else "PASS")
    print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "sdf":
        fault = instance = None
        if "--fault" in sys.argv:
            fault = sys.argv[sys.argv.index("--fault") + 1]
            instance = sys.argv[sys.argv.index("--instance") + 1]
        sdf(sys.argv[2], sys.argv[3], sys.argv[4], fault, instance)
    elif len(sys.argv) == 6 and sys.argv[1] == "summary":
        sys.exit(summary(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5])))
    else:
        sys.exit(__doc__)
