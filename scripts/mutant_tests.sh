#!/usr/bin/env bash
# usage: scripts/mutant_tests.sh [RTL_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${1:-rtl}
work=${MUTANT_TESTS_WORK:-build/checks/mutant_tests}
limit=${MUTANT_TESTS_SECONDS:-120}
jobs=${MUTANT_TESTS_JOBS:-4}
here=tests/mutants

fail() {
  echo "mutant_tests: FAIL ($*)"
  exit 1
}

for tool in python3 verilator sby yosys yosys-abc timeout realpath sed; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tb/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$here/mutate.py" "$here/framer_setup.sby" "$here/framer_setup_formal.sv" \
  "$here/guard_strip_tb.sv" "$here/framer_abort_tb.sv" "$here/sample_reset_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

design_files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") ||
  fail "cannot read the file list of design.json"
for file in $design_files; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/copies" "$work/rtl" "$work/guard_distance_bit" "$work/transmit_enable_reset" "$work/read_valid_abort" "$work"/proof_*

# bench sources, with one RTL file swapped for a mutated copy
sources() {
  local bench=$1 original=$2 copy=$3 list
  case "$bench" in
    guard_strip) list="$rtl/rx_guard_strip.sv" ;;
    framer_abort) list="$sram $rtl/sram_512x32.sv $rtl/tx_window_rom.sv $rtl/tx_framer.sv" ;;
    sample_reset) list="$cells/primitives.v $cells/sky130_fd_sc_hd.v $sram $design_files" ;;
  esac
  for file in $list; do
    if [ "$file" = "$original" ]; then
      echo "$copy"
    else
      echo "$file"
    fi
  done
  echo "$here/${bench}_tb.sv"
}

build() {
  local bench=$1 case_name=$2 original=$3 copy=$4 folder=$work/$2/$1
  mkdir -p "$folder"
  timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$folder/obj" --top-module "${bench}_tb" -o bench \
    $(sources "$bench" "$original" "$copy") > "$folder/build.log" 2>&1
}

# prints the bench's verdict line, or why there is none
run() {
  local bench=$1 case_name=$2 folder=$work/$2/$1 verdict status
  if [ ! -x "$folder/obj/bench" ]; then
    echo "did not build, see $folder/build.log"
    return
  fi
  timeout "$limit" "$folder/obj/bench" +verilator+seed+1 > "$folder/run.log" 2>&1
  status=$?
  verdict=$(grep -E "^[A-Z_]+ (PASS|FAIL)" "$folder/run.log" | tail -1)
  if grep -q "%Error" "$folder/run.log"; then
    echo "error, see $folder/run.log"
  elif [ $status -eq 124 ]; then
    echo "no verdict within $limit s, see $folder/run.log"
  elif [ "${verdict#* }" = "PASS" ] && [ $status -eq 0 ]; then
    echo "PASS"
  elif [ -n "$verdict" ] && [ "${verdict#* }" != "PASS" ]; then
    echo "FAIL (${verdict#* FAIL: }, see $folder/run.log)"
  else
    echo "no verdict, see $folder/run.log"
  fi
}

# the property of framer_setup_formal on one copy of the framer
prove() {
  local name=$1 framer=$2 folder=$work/proof_$1 status
  mkdir -p "$folder"
  sed -e "s#^\.\./\.\./rtl/tx_window_rom\.sv\$#tx_window_rom.sv $(realpath "$rtl/tx_window_rom.sv")#" \
      -e "s#^\.\./\.\./rtl/tx_framer\.sv\$#tx_framer.sv $(realpath "$framer")#" \
      -e "s#^framer_setup_formal\.sv\$#framer_setup_formal.sv $(realpath "$here/framer_setup_formal.sv")#" \
      "$here/framer_setup.sby" > "$folder/framer_setup.sby"
  grep -q "^tx_framer.sv $(realpath "$framer")\$" "$folder/framer_setup.sby" || {
    echo "the framer is not listed in $folder/framer_setup.sby"
    return
  }
  TMPDIR=/tmp timeout "$limit" sby -f "$folder/framer_setup.sby" > "$folder/sby.log" 2>&1
  status=$?
  verdict=$(cut -d ' ' -f 1 "$folder/framer_setup/status" 2>/dev/null)
  if [ $status -eq 124 ]; then
    echo "no verdict within $limit s"
  elif [ "$verdict" = "PASS" ] && [ $status -eq 0 ]; then
    echo "PASS"
  elif [ "$verdict" = "FAIL" ] && grep -q "failed assertion" "$folder/sby.log"; then
    echo "FAIL"
  else
    echo "${verdict:-ERROR}, see $folder/sby.log"
  fi
}

# mutated copies
mkdir -p "$work/copies"
declare -A mutated=(
  [guard_distance_bit]=rx_guard_strip.sv
  [transmit_enable_reset]=lewisia_dfe.sv
  [decide_setup_term]=tx_framer.sv
  [read_valid_abort]=tx_framer.sv
  [scan_branch_enable]=clock_mux_glitch_free.sv
)
for case_name in guard_distance_bit transmit_enable_reset decide_setup_term read_valid_abort scan_branch_enable; do
  file=${mutated[$case_name]}
  python3 "$here/mutate.py" "$case_name" "$rtl/$file" "$work/copies/$case_name.sv" > "$work/copies/$case_name.log" 2>&1 ||
    fail "$case_name does not apply to $rtl/$file: $(cat "$work/copies/$case_name.log")"
done
# the proof must fail where the division outlasts the framer's LEAD cycles
sed 's/^localparam int LEAD = 24;$/localparam int LEAD = 4;/' "$rtl/tx_framer.sv" > "$work/copies/short_lead.sv"
grep -q "^localparam int LEAD = 4;$" "$work/copies/short_lead.sv" || fail "cannot shorten LEAD in a copy of $rtl/tx_framer.sv"

# builds and proofs side by side
build guard_strip rtl - - &
build framer_abort rtl - - &
build sample_reset rtl - - &
build guard_strip guard_distance_bit "$rtl/rx_guard_strip.sv" "$work/copies/guard_distance_bit.sv" &
build sample_reset transmit_enable_reset "$rtl/lewisia_dfe.sv" "$work/copies/transmit_enable_reset.sv" &
build framer_abort read_valid_abort "$rtl/tx_framer.sv" "$work/copies/read_valid_abort.sv" &
prove rtl "$rtl/tx_framer.sv" > "$work/proof_rtl.verdict" &
prove decide_setup_term "$work/copies/decide_setup_term.sv" > "$work/proof_decide_setup_term.verdict" &
prove short_lead "$work/copies/short_lead.sv" > "$work/proof_short_lead.verdict" &
# the bench never enters test mode, so the clock mux proof's test-mode task judges the scan branch
( CLOCK_MUX_WORK="$work/clock_mux_scan_branch" CLOCK_MUX_TASKS=test_mode CLOCK_MUX_SECONDS="$limit" \
    "$root/tests/clock_mux/run.sh" "$(realpath "$work/copies/scan_branch_enable.sv")" "$(realpath "$rtl/clock_gate.sv")" > "$work/clock_mux_scan_branch.log" 2>&1
  case $? in
    0) echo PASS ;;
    *) grep -q "^clock_mux: test_mode FAIL" "$work/clock_mux_scan_branch.log" && echo FAIL ||
         echo "ERROR, see $work/clock_mux_scan_branch.log" ;;
  esac ) > "$work/clock_mux_scan_branch.verdict" &
wait

status=0
report() {
  local case_name=$1 check=$2 expected=$3 seen=$4 outcome=ok
  case "$seen" in
    "$expected"*) ;;
    *) outcome=WRONG; status=1 ;;
  esac
  printf 'mutant_tests: %-22s %-13s expected %-5s %-5s %s\n' "$case_name" "$check" "$expected" "$outcome" "$seen"
}

for bench in guard_strip framer_abort sample_reset; do
  report rtl "$bench" PASS "$(run "$bench" rtl)"
done
report guard_distance_bit guard_strip FAIL "$(run guard_strip guard_distance_bit)"
report transmit_enable_reset sample_reset FAIL "$(run sample_reset transmit_enable_reset)"
report read_valid_abort framer_abort FAIL "$(run framer_abort read_valid_abort)"
# decide_setup_term is equivalent, so the proof holds on the RTL and on the mutant alike
report rtl proof PASS "$(cat "$work/proof_rtl.verdict")"
report decide_setup_term proof PASS "$(cat "$work/proof_decide_setup_term.verdict")"
report short_lead proof FAIL "$(cat "$work/proof_short_lead.verdict")"
report scan_branch_enable clock_mux FAIL "$(cat "$work/clock_mux_scan_branch.verdict")"

[ $status -eq 0 ] || fail "an expectation was not met, see $work"
echo "mutant_tests: PASS ($rtl)"
