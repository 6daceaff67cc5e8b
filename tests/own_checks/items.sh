#!/usr/bin/env bash
# usage: tests/own_checks/items.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${OWN_CHECKS_WORK:-build/checks/own_checks}/items
mkdir -p "$work"
failures=0

cat > "$work/pending" << 'EOF'
lewisia_dfe:record         a sign-off row, which no own item matches
floorplan_port_flops       gain_q[5] at 59.9 um from agc_gain[5] (limit 50 um)
floorplan                  a row under the check's name, which excuses no item
EOF

# label, exit status of the check, expected exit of the judgement, a line it must print, log lines
judge() {
  local label=$1 status=$2 expected=$3 line=$4
  shift 4
  printf '%s\n' "$@" > "$work/$label.log"
  python3 scripts/own_check_items.py floorplan "$status" "$work/$label.log" "$work/pending" \
    floorplan_pin_sides floorplan_port_flops > "$work/$label.out" 2>&1
  local code=$?
  if [ $code -eq "$expected" ] && grep -q -- "$line" "$work/$label.out"; then
    echo "own_checks items: $label: $(grep -m 1 -- "$line" "$work/$label.out")"
  else
    echo "own_checks items: $label: exit $code, expected $expected with a line '$line':"
    sed 's/^/  /' "$work/$label.out"
    failures=$((failures + 1))
  fi
}

pass_sides="ITEM floorplan_pin_sides PASS every pin on its edge"
fail_sides="ITEM floorplan_pin_sides FAIL agc_gain[5] at (2054.6, 1708.5) wants the west edge"
pass_flops="ITEM floorplan_port_flops PASS 30 flops within 50 um of their pins (Manhattan)"
fail_flops="ITEM floorplan_port_flops FAIL gain_q[5] 59.9 um from agc_gain[5]"

judge pass 0 0 "^PASS     floorplan_port_flops$" "$pass_sides" "$pass_flops"
judge listed 1 0 "^PENDING  floorplan_port_flops: gain_q" "$pass_sides" "$fail_flops"
judge unlisted 1 1 "^FAIL     floorplan_pin_sides: agc_gain" "$fail_sides" "$fail_flops"
judge check_row 1 1 "^FAIL     floorplan_pin_sides" "$fail_sides" "$pass_flops"
judge crash 1 1 "^FAIL     floorplan: no item reported" "no database 6_final.odb"
judge crash_after_item 1 1 "^FAIL     floorplan: no result for floorplan_pin_sides" "$fail_flops"
judge signal 139 1 "^FAIL     floorplan: exit status 139" "$pass_sides" "$pass_flops"
judge timeout 124 1 "^FAIL     floorplan: timed out" "$pass_sides" "$fail_flops"
judge passing_exit 0 1 "^FAIL     floorplan: exit status 0 with a failing item" "$pass_sides" "$fail_flops"
judge failing_exit 1 1 "^FAIL     floorplan: exit status 1 without a failing item" "$pass_sides" "$pass_flops"
judge unreadable 1 1 "^FAIL     floorplan: unreadable item line" "$pass_sides" "$fail_flops" "ITEM floorplan_chain_balance"
judge colon 1 1 "^FAIL     floorplan: unreadable item line" "$pass_sides" "$fail_flops" "ITEM floorplan:scan_chains FAIL 7 chains"
judge stranger 1 1 "^FAIL     floorplan: floorplan_scan_chains is not an item" "$pass_sides" "$fail_flops" "ITEM floorplan_scan_chains FAIL 7 chains"
judge twice 1 1 "^FAIL     floorplan: floorplan_pin_sides reported twice" "$pass_sides" "$fail_flops" "$pass_sides"

if [ $failures -ne 0 ]; then
  echo "own_checks items: FAIL ($failures cases)"
  exit 1
fi
echo "own_checks items: PASS"
