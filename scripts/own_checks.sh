#!/usr/bin/env bash
# usage: scripts/own_checks.sh
# Runs the project's own checks on the final layout and fails unless each one passes or stands in
# signoff/pending under its own key.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/lewisia_dfe
logs=build/checks
mkdir -p "$logs"
openroad_run="openroad -no_splash -no_init -exit"

declare -A commands=(
  [four_state]="scripts/four_state.sh"
  [agc_latency]="scripts/agc_latency.sh"
  [scan_shift]="scripts/scan_shift.sh $build/6_final.odb"
  [scan_shift_timed]="scripts/scan_shift_timed.sh $build/6_final.odb"
  [floorplan]="openroad -python -exit scripts/check_floorplan.py $build/2_1_floorplan.odb $build/6_final.odb"
  [clock_av]="env MODE=av DATABASE=$build/6_final.odb SPEF=$build/6_final.spef REPORT=$logs/clock_av.rpt $openroad_run scripts/clock_report.tcl"
  [clock_ghn]="env MODE=ghn DATABASE=$build/6_final.odb SPEF=$build/6_final.spef REPORT=$logs/clock_ghn.rpt $openroad_run scripts/clock_report.tcl"
  # The rate switch runs the specification's 200 flips at ss and ff side by side, at most about an
  # hour a corner so far, so each corner's simulation is cut off after 90 minutes.
  [rate_switch_gate]="env -u RATE_SWITCH_GATE_FAULT RATE_SWITCH_GATE_FLIPS=200 RATE_SWITCH_GATE_CORNERS='ss ff' RATE_SWITCH_GATE_SECONDS=5400 scripts/rate_switch_gate.sh $build/6_final.odb"
)
# the pending list's key for each check
declare -A keys=(
  [four_state]=four_state
  [agc_latency]=agc_latency
  [scan_shift]=scan_shift
  [scan_shift_timed]=scan_shift_timed
  [floorplan]=floorplan
  [clock_av]="clock_insertion clock_phase"
  [clock_ghn]="clock_insertion clock_phase"
  [rate_switch_gate]=rate_switch_gate
)

status=0
for name in four_state agc_latency scan_shift scan_shift_timed floorplan clock_av clock_ghn rate_switch_gate; do
  if bash -c "${commands[$name]}" > "$logs/$name.log" 2>&1; then
    echo "PASS     $name"
    continue
  fi
  listed=0
  for key in ${keys[$name]}; do
    if grep -q "^$key[[:space:]]" signoff/pending; then
      listed=1
    fi
  done
  if [ "$listed" = 1 ]; then
    echo "PENDING  $name (see $logs/$name.log)"
  else
    echo "FAIL     $name (see $logs/$name.log)"
    status=1
  fi
done
exit $status
