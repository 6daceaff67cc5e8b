#!/usr/bin/env python3
# usage: tests/mutants/mutate.py CASE SOURCE COPY

import re
import sys


def guard_distance_bit(text):
    return replace_once(text, r"if \(!start_distance\[13\]\) begin", "if (!start_distance[12]) begin")


def decide_setup_term(text):
    return replace_once(
        text,
        r"(state == IDLE && symbol_complete && !busy\[0\] && !busy\[1\] && )!setup_active\)",
        r"\g<1>1'b1)",
    )


def read_valid_abort(text):
    return replace_once(text, r"(end else if \(abort\) begin\n\s*read_valid <= )1'b0;", r"\g<1>1'b1;")


# The register keeps its clock and data and loses its reset, so it goes on loading the enable
# while the domain is in reset.
def transmit_enable_reset(text):
    lines = text.split("\n")
    reset_lines = [number for number, line in enumerate(lines) if re.fullmatch(r"\s*tx_enable <= 1'b0;", line)]
    data_lines = [number for number, line in enumerate(lines) if re.fullmatch(r"\s*tx_enable <= (?!1'b0;)\S.*;", line)]
    if len(reset_lines) != 1 or len(data_lines) != 1:
        sys.exit(f"mutate.py: expected one reset and one data assignment of tx_enable, found {len(reset_lines)} and {len(data_lines)}")
    reset_line = reset_lines[0]
    data = re.fullmatch(r"\s*tx_enable <= (.*);", lines[data_lines[0]]).group(1)

    block = reset_line
    while block >= 0 and not re.match(r"\s*always_ff @\(posedge (\w+) or negedge \w+\)", lines[block]):
        block -= 1
    if block < 0:
        sys.exit("mutate.py: no always_ff with an asynchronous reset above the reset of tx_enable")
    clock = re.match(r"\s*always_ff @\(posedge (\w+)", lines[block]).group(1)

    plain = ["  always_ff @(posedge %s) begin" % clock, "    tx_enable <= %s;" % data, "  end", ""]
    kept = [line for number, line in enumerate(lines) if number not in (reset_line, data_lines[0])]
    return "\n".join(kept[:block] + plain + kept[block:])


def scan_branch_enable(text):
    return replace_once(text, r"assign tx_scan = test_mode && \(tx_enable \|\| scan_en\);", "assign tx_scan = test_mode && 1'b0;")


def replace_once(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"mutate.py: pattern {pattern!r} matches {count} times, expected once")
    return changed


CASES = {
    "guard_distance_bit": guard_distance_bit,
    "transmit_enable_reset": transmit_enable_reset,
    "decide_setup_term": decide_setup_term,
    "read_valid_abort": read_valid_abort,
    "scan_branch_enable": scan_branch_enable,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit("usage: mutate.py {%s} SOURCE COPY" % ",".join(CASES))
    case, source, copy = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    changed = CASES[case](text)
    if changed == text:
        sys.exit(f"mutate.py: {case} left {source} unchanged")
    with open(copy, "w") as file:
        file.write(changed)


if __name__ == "__main__":
    main()
