#!/usr/bin/env bash
# verilator lint of the whole RTL against the PDK cell and SRAM models
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [ ! -f "$model" ]; then
    echo "lint: missing $model" >&2
    exit 1
  fi
done

# The PDK models are not ours to lint. tx_data bits 15:12 are ignored by
# definition, and scan_in is read only once the flow stitches the chains.
waivers=$(mktemp --suffix=.vlt)
trap 'rm -f "$waivers"' EXIT
cat >"$waivers" <<VLT
\`verilator_config
lint_off -file "$PDK_ROOT/*"
lint_off -rule UNUSEDSIGNAL -file "*/lewisia_dfe.sv" -match "*'tx_data'\[15:12\]*"
lint_off -rule UNUSEDSIGNAL -file "*/lewisia_dfe.sv" -match "*'scan_in'*"
VLT

verilator --lint-only -Wall \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps \
  --top-module lewisia_dfe \
  "$waivers" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
  rtl/*.sv "$@"
echo "lint: clean"
