#!/usr/bin/env bash
# usage: tests/clock_mux/run.sh [MUX_RTL [GATE_RTL]]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

mux=${1:-rtl/clock_mux_glitch_free.sv}
gate=${2:-rtl/clock_gate.sv}
work=${CLOCK_MUX_WORK:-build/checks/clock_mux}
limit=${CLOCK_MUX_SECONDS:-600}
tasks=${CLOCK_MUX_TASKS:-function test_mode cover}

fail() {
  echo "clock_mux: FAIL ($*)"
  exit 1
}

for tool in sby yosys yosys-abc yices-smt2 timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${tasks// /}" ] || fail "no task named"
for file in "$mux" "$gate" rtl/clock_mux_test.sv "$here/cells.sv" "$here/clock_mux_phases.sv" "$here/clock_mux_formal.sv" "$here/clock_mux.sby"; do
  [ -f "$file" ] || fail "missing $file"
done

# the configuration names its files relative to its own folder, so a copy points at the chosen mux and gate
mkdir -p "$work"
work=$(realpath "$work")
mux=$(realpath "$mux")
gate=$(realpath "$gate")
test_mux=$(realpath rtl/clock_mux_test.sv)
sed -e "s#^\.\./\.\./rtl/clock_mux_glitch_free\.sv\$#clock_mux_glitch_free.sv $mux#" \
    -e "s#^\.\./\.\./rtl/clock_gate\.sv\$#clock_gate.sv $gate#" \
    -e "s#^\.\./\.\./rtl/clock_mux_test\.sv\$#clock_mux_test.sv $test_mux#" \
    -e "s#^cells\.sv\$#cells.sv $here/cells.sv#" \
    -e "s#^clock_mux_phases\.sv\$#clock_mux_phases.sv $here/clock_mux_phases.sv#" \
    -e "s#^clock_mux_formal\.sv\$#clock_mux_formal.sv $here/clock_mux_formal.sv#" \
    "$here/clock_mux.sby" > "$work/clock_mux.sby"
grep -q "^clock_mux_glitch_free.sv $mux\$" "$work/clock_mux.sby" || fail "the mux file is not listed in $work/clock_mux.sby"
grep -q "^clock_gate.sv $gate\$" "$work/clock_mux.sby" || fail "the gate file is not listed in $work/clock_mux.sby"

status=0
for task in $tasks; do
  rm -rf "$work/clock_mux_$task"
  start=$SECONDS
  TMPDIR=/tmp timeout "$limit" sby -f "$work/clock_mux.sby" "$task" > "$work/$task.log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  verdict=$(cut -d ' ' -f 1 "$work/clock_mux_$task/status" 2>/dev/null)
  [ $code -eq 124 ] && verdict="TIMEOUT after $limit s"
  if [ "$verdict" = "PASS" ] && [ $code -eq 0 ]; then
    echo "clock_mux: $task PASS ($seconds s)"
  else
    echo "clock_mux: $task ${verdict:-ERROR} (exit $code after $seconds s, see $work/$task.log)"
    grep -E "failed assertion|Assert failed|Unreached cover" "$work/$task.log" | head -5
    status=1
  fi
done

[ $status -eq 0 ] || fail "$mux, $gate"
echo "clock_mux: PASS ($mux, $gate)"
