#!/usr/bin/env bash
# usage: scripts/scan_shift_timed.sh [DATABASE.odb]
# The scan shift simulation of scripts/scan_shift.sh on the routed netlist with its delays: an SDF
# written by OpenSTA under the shift constraints from the routed SPEF, at ss and at ff, with every
# cell delay and every wire of the scan clock's network (scripts/scan_shift_sdf.tcl and .py). Every
# chain shifts random bits for twice its length and more, and each bit must leave scan_out after the
# chain's traced length. scan_in changes at the falling edge of clk_scan.
# Environment: SPEF (default 6_final.spef beside a 6_final.odb), SCAN_SHIFT_TIMED_CORNERS ("ss ff"),
# _SECONDS (per corner), _WORK, _FAULT (late: the clock of a flop in the middle of chain 0 arrives
# 5 ns late, so that the flop takes its neighbour's new value and the run must fail; nodelay: the SDF
# keeps no cell, and the run must fail on the test that the delays took effect).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-$root/build/lewisia_dfe/6_final.odb}")
cd "$root"

work=${SCAN_SHIFT_TIMED_WORK:-build/checks/scan_shift_timed}
corners=${SCAN_SHIFT_TIMED_CORNERS:-ss ff}
limit=${SCAN_SHIFT_TIMED_SECONDS:-3600}
fault=${SCAN_SHIFT_TIMED_FAULT:-}

fail() {
  echo "scan_shift_timed: FAIL ($*)"
  exit 1
}

for tool in openroad python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tests/four_state/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$database" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" tests/scan_shift/scan_shift_tb.v \
    scripts/scan_shift_sdf.tcl scripts/scan_shift_sdf.py scripts/scan_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done
case "$fault" in
  "" | late | nodelay) ;;
  *) fail "SCAN_SHIFT_TIMED_FAULT is late or nodelay, not $fault" ;;
esac
[ -n "$corners" ] || fail "no corner given"
for corner in $corners; do
  case "$corner" in
    ss | ff) ;;
    *) fail "corner $corner is ss or ff" ;;
  esac
done
if [ -z "${SPEF+set}" ]; then
  SPEF=""
  [ "$(basename "$database")" = 6_final.odb ] && [ -f "$(dirname "$database")/6_final.spef" ] && SPEF=$(dirname "$database")/6_final.spef
fi
[ -n "$SPEF" ] && [ -f "$SPEF" ] || fail "no SPEF of the routed layout (set SPEF)"

mkdir -p "$work"
rm -f "$work"/*.sdf "$work"/*.log "$work"/*.vvp "$work"/lewisia_dfe.v "$work"/clock_wires.txt "$work"/arguments "$work"/members.txt

start=$(date +%s)
env DATABASE="$database" WORK="$work" SPEF="$SPEF" timeout 1200 openroad -no_splash -no_init -exit scripts/scan_shift_sdf.tcl \
  > "$work/write.log" 2>&1 || { tail -3 "$work/write.log"; fail "openroad could not write the netlist and SDF of $database, see $work/write.log"; }
grep "^scan_shift_timed:" "$work/write.log"
for file in lewisia_dfe.v raw_ss.sdf raw_ff.sdf clock_wires.txt; do
  [ -s "$work/$file" ] || fail "openroad wrote no $file, see $work/write.log"
done
echo "scan_shift_timed: netlist and SDF written in $(( $(date +%s) - start )) s"

timeout 300 python3 scripts/scan_chains.py "$work/lewisia_dfe.v" --arguments "$work/arguments" --members "$work/members.txt" \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "the chains could not be traced, see $work/chains.log"
lengths=$(sed -n 's/^+length[0-9]*=//p' "$work/arguments")
[ "$(echo "$lengths" | wc -l)" -eq 8 ] || fail "no length for every chain in $work/arguments"
longest=$(echo "$lengths" | sort -n | tail -1)
cycles=$((2 * longest + 64))

late=()
if [ "$fault" = late ]; then
  count=$(awk '$1 == 0' "$work/members.txt" | wc -l)
  victim=$(awk -v middle=$((count / 2)) '$1 == 0 && $2 == middle { print $3 }' "$work/members.txt")
  [ -n "$victim" ] || fail "no flop in the middle of chain 0"
  late=(--late "$victim" --ns 5.0)
  echo "scan_shift_timed: fault injected, the clock of $victim (position $((count / 2)) of chain 0) 5 ns late"
fi
if [ "$fault" = nodelay ]; then
  late=(--empty)
  echo "scan_shift_timed: fault injected, the SDF keeps no cell"
fi

# one simulation per corner, side by side
declare -A pids
for corner in $corners; do
  (
    python3 scripts/scan_shift_sdf.py "$work/raw_$corner.sdf" "$work/$corner.sdf" "$work/clock_wires.txt" "${late[@]}" \
      > "$work/sdf_$corner.log" 2>&1 || exit 1
    timeout -k 30 1800 iverilog -g2012 -gspecify -ginterconnect -Tmax -DUNIT_DELAY= -DGATE_SDF="\"$work/$corner.sdf\"" \
      -s scan_shift_tb -o "$work/$corner.vvp" tests/scan_shift/scan_shift_tb.v "$work/lewisia_dfe.v" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" > "$work/compile_$corner.log" 2>&1 || exit 2
    begin=$(date +%s)
    timeout -k 60 "$limit" vvp -n "$work/$corner.vvp" $(cat "$work/arguments") +cycles=$cycles +drive_ns=25 \
      > "$work/sim_$corner.log" 2>&1
    code=$?
    echo "seconds $(( $(date +%s) - begin )) exit $code" > "$work/time_$corner.log"
  ) &
  pids[$corner]=$!
done

status=0
measured=1
figures=()
for corner in $corners; do
  wait "${pids[$corner]}"
  code=$?
  case $code in
    0) ;;
    1) echo "scan_shift_timed $corner: FAIL (the SDF could not be prepared, see $work/sdf_$corner.log)"; cat "$work/sdf_$corner.log"; status=1; measured=0; continue ;;
    2) echo "scan_shift_timed $corner: FAIL (iverilog could not compile, see $work/compile_$corner.log)"; status=1; measured=0; continue ;;
    *) echo "scan_shift_timed $corner: FAIL (exit $code)"; status=1; measured=0; continue ;;
  esac
  cat "$work/sdf_$corner.log"
  read -r _ seconds _ code < "$work/time_$corner.log"
  # the SDF took effect only if scan_out changes well after the clock edge (a run without delays
  # shows it at once)
  latest=$(sed -n 's/^scan_shift: scan_out changes from [0-9.]* to \([0-9.]*\) ns after.*/\1/p' "$work/sim_$corner.log")
  grep "^scan_shift:" "$work/sim_$corner.log" | sed "s/^scan_shift:/scan_shift_timed $corner:/"
  verdict=$(grep -E "^SCAN_SHIFT (PASS|FAIL)" "$work/sim_$corner.log" | tail -1)
  wrong=$(awk '/^scan_shift: chain [0-9]+ length/ { bits += $NF == "wrong" ? $(NF - 1) : 0 } END { print bits + 0 }' "$work/sim_$corner.log")
  if [ "$code" = 124 ] || [ "$code" = 137 ]; then
    echo "scan_shift_timed $corner: FAIL (the simulation did not finish within $limit s)"
    status=1
    measured=0
  elif [ -z "$latest" ] || ! awk -v t="$latest" 'BEGIN { exit !(t > 1.0) }'; then
    echo "scan_shift_timed $corner: FAIL (scan_out changes at most ${latest:-an unmeasured time} ns after the clock edge, so the SDF did not take effect, log $work/sim_$corner.log)"
    status=1
    measured=0
  elif [ "$verdict" = "SCAN_SHIFT PASS" ] && [ "$code" = 0 ]; then
    echo "scan_shift_timed $corner: PASS (simulation $seconds s, $cycles cycles, log $work/sim_$corner.log)"
    figures+=("0 wrong bits at $corner")
  elif [ "$verdict" = "SCAN_SHIFT FAIL" ]; then
    echo "scan_shift_timed $corner: FAIL (scan_out differs from scan_in after the traced length, log $work/sim_$corner.log)"
    status=1
    figures+=("$wrong wrong bits at $corner")
  else
    echo "scan_shift_timed $corner: FAIL (no verdict from the simulation, exit $code, log $work/sim_$corner.log)"
    status=1
    measured=0
  fi
done
figure="$(printf '%s, ' "${figures[@]}")chain lengths $(echo $lengths)"

if [ $status -ne 0 ]; then
  echo "scan_shift_timed: FAIL ($corners, $database)"
  [ $measured = 1 ] && echo "ITEM scan_shift_timed FAIL $figure"
  exit 1
fi
echo "scan_shift_timed: PASS (chain lengths $(echo $lengths), $cycles cycles shifted at $corners, $database)"
echo "ITEM scan_shift_timed PASS $figure"
exit 0
