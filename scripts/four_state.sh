#!/usr/bin/env bash
# usage: scripts/four_state.sh [RTL_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${1:-rtl}
work=${FOUR_STATE_WORK:-build/checks/four_state}
limit=${FOUR_STATE_SECONDS:-100}

fail() {
  echo "four_state: FAIL ($*)"
  exit 1
}

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:=/opt/pdk}"
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$cell_lib" "$sram_lib"; do
  [ -f "$file" ] || fail "missing $file"
done

files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") ||
  fail "cannot read the file list of design.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
rm -f "$work/lewisia_dfe.v" "$work/sim" "$work/sim.log"

# Icarus reads only part of the RTL's SystemVerilog, so yosys writes it out as plain Verilog.
# No optimization runs, and parallel cases and memories become mux trees, because yosys would
# write them as case statements and enabled writes, which take a branch on an unknown select
# where the gates would give an unknown.
yosys -q -l "$work/convert.log" -p "
  read_liberty -lib $cell_lib
  read_liberty -lib $sram_lib
  read_slang --top lewisia_dfe --ignore-assertions $files
  hierarchy -check -top lewisia_dfe
  proc
  pmuxtree
  memory_collect
  memory_map
  write_verilog -noattr $work/lewisia_dfe.v
" > /dev/null 2>&1 || fail "yosys could not convert the RTL, see $work/convert.log"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$work/sim" \
  tests/four_state/four_state_tb.v "$work/lewisia_dfe.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/four_state/sky130_sram_2kbyte_1rw1r_32x512_8.v > "$work/compile.log" 2>&1 ||
  fail "iverilog could not compile, see $work/compile.log"

timeout "$limit" vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation did not finish within $limit s"
grep "^four_state:" "$work/sim.log"
verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" "$work/sim.log" | tail -1)
echo "four_state: SRAM words are unknown until written (no power-up value in the macro model)"
counts=$(sed -n 's/^four_state: \([0-9]*\) edges checked, [0-9]* clk_samp edges, \([0-9]*\) other errors$/\1 \2/p' "$work/sim.log" | tail -1)
read -r edges errors <<< "${counts:-0 0}"
unknown=$(grep -c "^four_state: .* unknown at " "$work/sim.log")
case "$verdict" in
  "FOUR_STATE PASS")
    [ $status -eq 0 ] || fail "vvp exited with $status"
    echo "four_state: PASS (no unknown output from two clk_host cycles into reset to the end of the run, $rtl)"
    echo "ITEM four_state PASS no unknown output at $edges edges checked"
    ;;
  "FOUR_STATE FAIL")
    # with errors of the bench itself the outputs were not checked as intended, so no item is reported
    [ "$errors" = 0 ] && [ "$unknown" -gt 0 ] || fail "$errors errors of the bench, see $work/sim.log"
    echo "ITEM four_state FAIL $unknown outputs unknown at $edges edges checked"
    fail "unknown outputs, see $work/sim.log"
    ;;
  *)
    fail "no verdict from the simulation, see $work/sim.log"
    ;;
esac
