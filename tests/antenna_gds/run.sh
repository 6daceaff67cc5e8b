#!/usr/bin/env bash
# usage: tests/antenna_gds/run.sh
# Runs scripts/antenna_gds.py on the small layouts of tests/antenna_gds/cases.py and holds each
# layer's verdict to the one expected: a long met3 wire on a gate fails, the diode joined by met3
# passes, and the same diode joined only through met4 fails on met3.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
"$python" "$root/tests/antenna_gds/cases.py" "$work"
status=0
while read -r name verdicts; do
  "$python" "$root/scripts/antenna_gds.py" "$work/$name.gds" case "$work/pins.json" "$work/$name.rpt" 1 \
    > "$work/$name.log" 2>&1 || { echo "antenna_gds test: $name: the check crashed"; cat "$work/$name.log"; exit 1; }
  got=$(sed -n 's/^ITEM antenna_gds_\([a-z0-9]*\) \(PASS\|FAIL\).*/\1 \2/p' "$work/$name.log" | tr '\n' ' ' | sed 's/ $//')
  if [ "$got" = "$verdicts" ]; then
    echo "antenna_gds test: $name: $got"
  else
    echo "antenna_gds test: $name: expected '$verdicts', got '$got'"
    grep '^ITEM' "$work/$name.log"
    status=1
  fi
done < "$work/expected.txt"
exit $status
