#!/usr/bin/env bash
# usage: scripts/rate_switch_gate.sh [DATABASE.odb]
# Exit 0 on a pass with 200 flips, 2 on a pass with fewer (a shortfall), 1 on a failure. The line
# ITEM rate_switch_gate PASS|FAIL is printed only when every corner was measured with 200 flips.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-${DATABASE:-$root/build/lewisia_dfe/6_final.odb}}")
cd "$root"

work=${RATE_SWITCH_GATE_WORK:-build/checks/rate_switch_gate}
flips=${RATE_SWITCH_GATE_FLIPS:-200}
corners=${RATE_SWITCH_GATE_CORNERS:-ss ff}
# A corner's simulation of 200 flips, SDF annotation included, took about 61 minutes on the release
# 1.2 build (run record Release 1.2) and 33 minutes on a trial tree of the three-output mux, so each
# corner gets 90 minutes.
limit=${RATE_SWITCH_GATE_SECONDS:-5400}
fault=${RATE_SWITCH_GATE_FAULT:-}
specification=200
# the converter takes dac_data and drives adc_data this long after its clock edge: past the tree's
# insertion to the port flops at ss, within the 8.7 ns input budget of av
sample_ns=8.0

fail() {
  echo "rate_switch_gate: FAIL ($*)"
  exit 1
}

for tool in openroad python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$database" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/lewisia_dfe_tb_pkg.sv tb/lewisia_dfe_tb.sv tests/rate_switch_gate/gate_monitor.v scripts/rate_switch_gate.tcl \
    scripts/rate_switch_gate.py build/lewisia_dfe/views/sram_slow.lib build/lewisia_dfe/views/sram_fast.lib; do
  [ -f "$file" ] || fail "missing $file"
done
case "$fault" in
  "" | skew) ;;
  *) fail "RATE_SWITCH_GATE_FAULT is skew, not $fault" ;;
esac
[[ "$flips" =~ ^[0-9]+$ ]] && [ "$flips" -ge 5 ] || fail "RATE_SWITCH_GATE_FLIPS is $flips, at least 5"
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

mkdir -p "$work"
rm -f "$work"/*.sdf "$work"/*.log "$work"/*.vvp "$work"/lewisia_dfe.v "$work"/points.*
start=$(date +%s)
env DATABASE="$database" WORK="$work" SPEF="$SPEF" timeout 1200 openroad -no_splash -no_init -exit scripts/rate_switch_gate.tcl \
  > "$work/write.log" 2>&1 || { tail -3 "$work/write.log"; fail "openroad could not write the netlist and SDF of $database, see $work/write.log"; }
grep "^rate_switch_gate:" "$work/write.log"
for file in lewisia_dfe.v raw_ss.sdf raw_ff.sdf points.vh points.txt; do
  [ -s "$work/$file" ] || fail "openroad wrote no $file, see $work/write.log"
done
echo "rate_switch_gate: netlist and SDF written in $(( $(date +%s) - start )) s"
if [ "$flips" -lt "$specification" ]; then
  echo "rate_switch_gate: the gate-level run uses $flips flips against the specification's $specification (a shortfall, not a pass of the $specification)"
fi

# one simulation per corner, side by side
declare -A pids
for corner in $corners; do
  (
    faulty=()
    [ "$fault" = skew ] && faulty=(--fault skew)
    python3 scripts/rate_switch_gate.py sdf "$work/raw_$corner.sdf" "$work/$corner.sdf" "$work/points.txt" "${faulty[@]}" > "$work/sdf_$corner.log" 2>&1 || exit 1
    timeout -k 30 900 iverilog -g2012 -gspecify -ginterconnect -Tmax -DUNIT_DELAY= -I "$work" -DGATE_SDF="\"$work/$corner.sdf\"" \
      -s lewisia_dfe_tb -s rate_switch_gate_monitor -o "$work/$corner.vvp" \
      tests/rate_switch_gate/gate_monitor.v tb/lewisia_dfe_tb_pkg.sv tb/lewisia_dfe_tb.sv "$work/lewisia_dfe.v" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sky130_sram_2kbyte_1rw1r_32x512_8.v > "$work/compile_$corner.log" 2>&1 || exit 2
    begin=$(date +%s)
    timeout -k 60 "$limit" vvp -n "$work/$corner.vvp" +test=rate_switch +period_ns=13.333 +flips="$flips" +sample_ns=$sample_ns \
      +port_phases=0 > "$work/sim_$corner.log" 2>&1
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
    1) echo "rate_switch_gate $corner: FAIL (the SDF could not be prepared, see $work/sdf_$corner.log)"; status=1; measured=0; continue ;;
    2) echo "rate_switch_gate $corner: FAIL (iverilog could not compile, see $work/compile_$corner.log)"; status=1; measured=0; continue ;;
    *) echo "rate_switch_gate $corner: FAIL (exit $code)"; status=1; measured=0; continue ;;
  esac
  cat "$work/sdf_$corner.log"
  read -r _ seconds _ code < "$work/time_$corner.log"
  if [ "$code" = 124 ] || [ "$code" = 137 ]; then
    echo "rate_switch_gate $corner: the simulation did not finish within $limit s"
    measured=0
  fi
  grep -E "^GATE FAIL" "$work/sim_$corner.log" | head -6
  python3 scripts/rate_switch_gate.py summary "$work/sim_$corner.log" "$work/points.txt" "$corner" "$flips" | tee "$work/summary_$corner.log"
  code=${PIPESTATUS[0]}
  verdict=$(sed -n "s/^rate_switch_gate $corner: [0-9]* flips (specification 200): //p" "$work/summary_$corner.log")
  shortest=$(sed -n "s/^rate_switch_gate $corner: shortest phase //p" "$work/summary_$corner.log")
  if [ "$code" = 0 ] && [ "$verdict" = PASS ]; then
    :
  elif [ "$code" = 1 ] && [[ "$verdict" == "FAIL ("* ]]; then
    status=1
  else
    status=1
    measured=0
  fi
  figures+=("$corner ${verdict:-without a verdict}${shortest:+, shortest phase $shortest}")
  echo "rate_switch_gate $corner: simulation $seconds s, log $work/sim_$corner.log"
done
figure=$(printf '%s; ' "${figures[@]}")
figure=${figure%; }

shortfall=""
[ "$flips" -lt "$specification" ] && shortfall=", $flips flips of the specification's $specification"
# exit 0: every check passed with the specification's flips; 2: every check passed with fewer flips,
# which is a shortfall and not a pass of the specification; 1: a check failed
if [ $status -ne 0 ]; then
  echo "rate_switch_gate: FAIL ($corners$shortfall, $database)"
  [ $measured = 1 ] && [ -z "$shortfall" ] && echo "ITEM rate_switch_gate FAIL $figure"
  exit 1
fi
if [ -n "$shortfall" ]; then
  echo "rate_switch_gate: PASS with a SHORTFALL ($corners$shortfall, $database)"
  exit 2
fi
echo "rate_switch_gate: PASS ($corners, $specification flips, $database)"
echo "ITEM rate_switch_gate PASS $figure"
exit 0
