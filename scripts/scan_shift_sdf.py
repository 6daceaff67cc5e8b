#!/usr/bin/env python3
"""SDF preparation for scripts/scan_shift_timed.sh.

scan_shift_sdf.py RAW OUT CLOCK_WIRES [--late INSTANCE --ns DELAY | --empty]

Writes the SDF that Icarus reads from the one that OpenSTA wrote under the shift constraints:
- the SRAM cells, whose behavioural model has no specify paths, and the interconnects to or from
  their bus pins (which Icarus cannot address) are left out;
- the timing checks are left out, since Icarus does not apply them;
- every interconnect of the scan clock's network (CLOCK_WIRES, "wire" lines) keeps its own delay, so
  that the clock arrives at each register as the routed layout has it. Icarus looks up each
  interconnect's pins by a linear search of the top scope, so the data wires (about 137,000) are left
  out: a data wire then has no delay of its own, and its load stays in the delay of the cell that
  drives it. Data thus arrives earlier than on the layout, which makes the run stricter for hold,
  the only relation that a 50 ns shift cycle can miss.
With --late, the interconnect into the clock pin of INSTANCE is made DELAY ns slower. On a flop in the
middle of a chain, a delay past its neighbour's clock-to-output makes it take the new value, so a
correct run has to fail: this is the check's own fault.
With --empty, the SDF keeps its header and no cell, so that the run has no delays: it must fail on the
test that the delays took effect.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("clock_wires")
    parser.add_argument("--late", help="instance whose clock pin gets the extra delay")
    parser.add_argument("--ns", type=float, default=5.0)
    parser.add_argument("--empty", action="store_true", help="write the header alone")
    options = parser.parse_args()

    wires = set()
    for line in open(options.clock_wires):
        if line.startswith("wire "):
            wires.add(tuple(line.split()[1:3]))
    if len(wires) < 1000:
        sys.exit("scan_shift_sdf: FAIL (only %d clock wires in %s)" % (len(wires), options.clock_wires))

    text = open(options.raw).read().rstrip()
    if not text.endswith(")"):
        sys.exit("scan_shift_sdf: FAIL (%s does not end with the DELAYFILE's parenthesis)" % options.raw)
    head, *cells = re.split(r"(?m)^ \(CELL\n", text[:-1])
    if not cells:
        sys.exit("scan_shift_sdf: FAIL (no CELL in %s)" % options.raw)
    srams = set()
    for cell in cells:
        if re.search(r'\(CELLTYPE "sky130_sram', cell):
            srams.add(re.search(r"\(INSTANCE ([^)]*)\)", cell).group(1).strip())
    bus = re.compile(r"(.*)/[^/]*\[\d+\]$")
    interconnect = re.compile(r"(\s*\(INTERCONNECT (\S+) (\S+) )((?:\([-0-9.]+::[-0-9.]+\) ?)+)\)\s*$")
    triplet = re.compile(r"\(([-0-9.]+)::([-0-9.]+)\)")

    kept = []
    clock_wires = data_wires = dropped = late = 0
    unseen = set(wires)
    for cell in cells:
        found = re.search(r"\(INSTANCE ([^)]*)\)", cell)
        name = found.group(1).strip() if found else ""
        if name in srams:
            continue
        cell = re.sub(r"(?ms)^  \(TIMINGCHECK\n.*?^  \)\n", "", cell)
        lines = []
        for line in cell.splitlines(keepends=True):
            if "(INTERCONNECT " not in line:
                lines.append(line)
                continue
            match = interconnect.match(line)
            if not match:
                sys.exit("scan_shift_sdf: FAIL (an interconnect line that this script does not read: %s)" % line.strip())
            source, sink = match.group(2), match.group(3)
            if any(bus.match(end) and bus.match(end).group(1) in srams for end in (source, sink)):
                dropped += 1
                continue
            if (source, sink) not in wires:
                data_wires += 1
                continue
            clock_wires += 1
            unseen.discard((source, sink))
            if options.late and sink.rsplit("/", 1)[0] == options.late:
                values = [float(value) + options.ns for value, _ in triplet.findall(match.group(4))]
                line = "%s%s)\n" % (match.group(1), " ".join("(%.4f::%.4f)" % (value, value) for value in values))
                late += 1
            lines.append(line)
        kept.append(" (CELL\n" + "".join(lines))
    # A clock wire of the network that the SDF does not give (a driver and load on one net with no
    # wire between them, such as a port that drives a pin directly) keeps no delay; more than a few
    # would mean that the two files name pins differently.
    if len(unseen) > len(wires) // 100:
        sys.exit("scan_shift_sdf: FAIL (%d of %d clock wires are not in %s, first %s)" % (
            len(unseen), len(wires), options.raw, sorted(unseen)[0]))
    if options.late and late != 1:
        sys.exit("scan_shift_sdf: FAIL (%d clock interconnects into %s, expected 1)" % (late, options.late))
    body = head + ("" if options.empty else "".join(kept)).rstrip() + "\n)\n"
    if body.count("(") != body.count(")"):
        sys.exit("scan_shift_sdf: FAIL (unbalanced parentheses in the SDF written from %s)" % options.raw)
    open(options.out, "w").write(body)
    print("scan_shift_sdf: %s, %d cells, %d clock interconnects (%d of the network's wires not in the SDF); "
          "left out %d SRAM cells, %d SRAM bus and %d data interconnects%s" % (
              options.out, len(kept), clock_wires, len(unseen), len(srams), dropped, data_wires,
              ", fault: the clock of %s %.1f ns late" % (options.late, options.ns) if options.late else
              ", fault: every cell left out, header alone written" if options.empty else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
