#!/usr/bin/env bash
# usage: scripts/agc_latency.sh [RTL_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${1:-rtl}
work=${AGC_LATENCY_WORK:-build/checks/agc_latency}
limit=${AGC_LATENCY_SECONDS:-100}

fail() {
  echo "agc_latency: FAIL ($*)"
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

# plain Verilog of the whole top for Icarus, kit cells and SRAMs left as instances
yosys -q -l "$work/convert.log" -p "
  read_liberty -lib $cell_lib
  read_liberty -lib $sram_lib
  read_slang --top lewisia_dfe --ignore-assertions $files
  hierarchy -check -top lewisia_dfe
  proc
  write_verilog -noattr $work/lewisia_dfe.v
" > /dev/null 2>&1 || fail "yosys could not convert the RTL, see $work/convert.log"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s agc_latency_tb -o "$work/sim" \
  tests/agc_latency/agc_latency_tb.v "$work/lewisia_dfe.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/four_state/sky130_sram_2kbyte_1rw1r_32x512_8.v > "$work/compile.log" 2>&1 ||
  fail "iverilog could not compile, see $work/compile.log"

timeout "$limit" vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation did not finish within $limit s"
grep -E "^(agc_latency:|agc_loop_cycles )" "$work/sim.log"
verdict=$(grep -E "^AGC_LATENCY (PASS|FAIL)" "$work/sim.log" | tail -1)
cycles=$(sed -n 's/^agc_loop_cycles //p' "$work/sim.log" | tail -1)
case "$verdict" in
  "AGC_LATENCY PASS")
    [ $status -eq 0 ] || fail "vvp exited with $status"
    [ -n "$cycles" ] || fail "no cycle count in $work/sim.log"
    echo "agc_latency: PASS ($rtl)"
    echo "ITEM agc_latency PASS $cycles cycles at most in av and ghn, limit 7"
    ;;
  "AGC_LATENCY FAIL: "*" cycles, limit "*)
    echo "ITEM agc_latency FAIL ${verdict#AGC_LATENCY FAIL: }"
    fail "${verdict#AGC_LATENCY FAIL: }, see $work/sim.log"
    ;;
  "AGC_LATENCY FAIL"*)
    fail "${verdict#AGC_LATENCY FAIL: }, see $work/sim.log"
    ;;
  *)
    fail "no verdict from the simulation, see $work/sim.log"
    ;;
esac
