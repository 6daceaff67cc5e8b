#!/usr/bin/env bash
# usage: scripts/own_checks.sh
# Runs the project's own checks on the final layout and judges each item of each check
# (scripts/own_check_items.py). The run fails unless every item passes or stands in signoff/pending
# under exactly its own key.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/lewisia_dfe
logs=build/checks
mkdir -p "$logs"
openroad_run="openroad -no_splash -no_init -exit"
python_exe=${PYTHON_EXE:-python3}

declare -A commands=(
  [four_state]="scripts/four_state.sh"
  [agc_latency]="scripts/agc_latency.sh"
  [scan_shift]="scripts/scan_shift.sh $build/6_final.odb"
  [scan_shift_timed]="scripts/scan_shift_timed.sh $build/6_final.odb"
  [floorplan]="openroad -python -exit scripts/check_floorplan.py $build/2_1_floorplan.odb $build/6_final.odb"
  [clock_av]="env MODE=av DATABASE=$build/6_final.odb SPEF=$build/6_final.spef REPORT=$logs/clock_av.rpt $openroad_run scripts/clock_report.tcl"
  [clock_ghn]="env MODE=ghn DATABASE=$build/6_final.odb SPEF=$build/6_final.spef REPORT=$logs/clock_ghn.rpt $openroad_run scripts/clock_report.tcl"
  # The rate switch runs the specification's 200 flips at ss and ff side by side, 73 to 89 minutes a
  # corner alone on the machine so far, and each corner's simulation is cut off after 90 minutes:
  # beside a sign-off run both corners passed that limit and the check failed.
  # antennas in the GDS with the SRAMs' own metal, gates and diffusion, which check_antennas does not see
  [antenna_gds]="openroad -python -exit scripts/antenna_gds_pins.py $build/6_final.odb $logs/antenna_gds_pins.json && $python_exe scripts/antenna_gds.py $build/6_final.gds lewisia_dfe $logs/antenna_gds_pins.json $logs/antenna_gds.rpt 8"
  [rate_switch_gate]="env -u RATE_SWITCH_GATE_FAULT RATE_SWITCH_GATE_FLIPS=200 RATE_SWITCH_GATE_CORNERS='ss ff' RATE_SWITCH_GATE_SECONDS=5400 scripts/rate_switch_gate.sh $build/6_final.odb"
)

# items of each check, by their keys in signoff/pending
declare -A items=(
  [four_state]=four_state
  [agc_latency]=agc_latency
  [scan_shift]=scan_shift
  [scan_shift_timed]=scan_shift_timed
  [floorplan]="floorplan_outline floorplan_core_margin floorplan_utilization floorplan_macro_instances
    floorplan_macro_orientation floorplan_macro_status floorplan_macro_top_edges floorplan_channels floorplan_banks
    floorplan_columns floorplan_rows_around_macros floorplan_macro_blockages floorplan_cells_around_macros
    floorplan_channel_blockages floorplan_pin_sides floorplan_pin_layers floorplan_port_flops floorplan_routing_layers
    floorplan_signal_wires floorplan_scan_flops floorplan_scan_chains floorplan_chain_balance"
  [clock_av]="clock_av_sinks clock_av_insertion clock_av_skew clock_av_high_phase_ss clock_av_low_phase_ss
    clock_av_high_phase_ff clock_av_low_phase_ff"
  [clock_ghn]="clock_ghn_sinks clock_ghn_insertion clock_ghn_skew clock_ghn_high_phase_ss clock_ghn_low_phase_ss
    clock_ghn_high_phase_ff clock_ghn_low_phase_ff"
  [antenna_gds]="antenna_gds_li1 antenna_gds_met1 antenna_gds_met2 antenna_gds_met3 antenna_gds_met4 antenna_gds_met5"
  [rate_switch_gate]=rate_switch_gate
)

# A check still running after its time here is stopped and fails, so that a hung tool cannot hold
# the run.
declare -A seconds=(
  [four_state]=1800
  [agc_latency]=1800
  [scan_shift]=3600
  [scan_shift_timed]=10800
  [floorplan]=1800
  [clock_av]=3600
  [clock_ghn]=3600
  [antenna_gds]=3600
  [rate_switch_gate]=10800
)

status=0
for name in four_state agc_latency scan_shift scan_shift_timed floorplan clock_av clock_ghn antenna_gds rate_switch_gate; do
  timeout -k 60 "${seconds[$name]}" bash -c "${commands[$name]}" > "$logs/$name.log" 2>&1
  code=$?
  python3 scripts/own_check_items.py "$name" "$code" "$logs/$name.log" signoff/pending ${items[$name]} || status=1
done
exit $status
