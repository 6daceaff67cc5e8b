#!/usr/bin/env bash
# usage: tests/clock_mux/fault.sh
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

work=${CLOCK_MUX_WORK:-build/checks/clock_mux}/fault

fail() {
  echo "clock_mux fault: FAIL ($*)"
  exit 1
}

# branch gate without its latch, the NAND taking the enable straight from the and2
mkdir -p "$work"
sed '/u_nand/,/);/s/latch_q/latch_d/g' rtl/clock_gate.sv > "$work/clock_gate.sv"
grep -q "latch_q" "$work/clock_gate.sv" || fail "rtl/clock_gate.sv has no latch_q"
sed -n '/u_nand/,/);/p' "$work/clock_gate.sv" | grep -q "latch_q" && fail "the NAND of the damaged copy still takes latch_q"
sed -n '/u_nand/,/);/p' "$work/clock_gate.sv" | grep -q "latch_d" || fail "the damaged copy was not changed"

CLOCK_MUX_WORK="$work" CLOCK_MUX_TASKS=function "$here/run.sh" rtl/clock_mux_glitch_free.sv "$work/clock_gate.sv" | tee "$work/run.log"
grep -q "^clock_mux: function FAIL " "$work/run.log" || fail "the proof did not fail on $work/clock_gate.sv"
echo "clock_mux fault: PASS (the proof fails on a branch gate without its latch)"
