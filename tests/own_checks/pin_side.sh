#!/usr/bin/env bash
# usage: tests/own_checks/pin_side.sh [FLOORPLAN.odb [PLACED.odb]]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
floorplan=$(realpath -m "${1:-$root/build/lewisia_dfe/2_1_floorplan.odb}")
placed=$(realpath -m "${2:-$root/build/lewisia_dfe/3_5_place.odb}")
cd "$root"

work=${OWN_CHECKS_WORK:-build/checks/own_checks}/pin_side
pin="agc_gain[5]"
keys=$(grep -o "floorplan_[a-z_]*" scripts/own_checks.sh | tr '\n' ' ')

fail() {
  echo "pin_side: FAIL ($*)"
  exit 1
}

for file in "$floorplan" "$placed"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -n "$keys" ] || fail "no floorplan items in scripts/own_checks.sh"
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.log "$work"/*.out

# The list holds only the port flop row, so that the port flop item alone may be pending.
echo "floorplan_port_flops       a port flop far from its pin" > "$work/pending"

# floorplan check, then the judgement of its items
judge() {
  local label=$1 database=$2
  timeout 1800 openroad -python -exit scripts/check_floorplan.py "$floorplan" "$database" > "$work/$label.log" 2>&1
  python3 scripts/own_check_items.py floorplan $? "$work/$label.log" "$work/pending" $keys > "$work/$label.out"
  local code=$?
  grep -v "^PASS" "$work/$label.out" | sed "s/^/$label: /"
  return $code
}

judge good "$placed" || fail "the placed database does not pass, see $work/good.out"
echo "good: every item passes ($(grep -c "^PASS" "$work/good.out") items)"

timeout 600 openroad -python -exit tests/own_checks/move_pin.py "$placed" "$work/moved.odb" "$pin" > "$work/move.log" 2>&1 ||
  fail "the pin could not be moved, see $work/move.log"
grep "shape moved" "$work/move.log"
judge moved "$work/moved.odb" && fail "the floorplan items pass with $pin on the opposite edge"
grep -qF "FAIL     floorplan_pin_sides: $pin " "$work/moved.out" || fail "floorplan_pin_sides does not fail on $pin"
grep -q "^PENDING  floorplan_port_flops: " "$work/moved.out" || fail "floorplan_port_flops is not pending"

judge missing "$work/missing.odb" && fail "the floorplan items pass without a placed database"
grep -q "^FAIL     floorplan: no item reported" "$work/missing.out" || fail "a missing database does not fail the check"

echo "pin_side: PASS ($pin on the opposite edge fails floorplan_pin_sides, the port flop item alone is pending, a missing database fails)"
