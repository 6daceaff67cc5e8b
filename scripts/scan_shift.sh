#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [DATABASE.odb]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-$root/build/lewisia_dfe/6_final.odb}")
cd "$root"

work=${SCAN_SHIFT_WORK:-build/checks/scan_shift}
limit=${SCAN_SHIFT_SECONDS:-900}
fault=${SCAN_SHIFT_FAULT:-}

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

for tool in openroad python3 iverilog vvp timeout sed; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tests/four_state/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$database" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" tests/scan_shift/scan_shift_tb.v; do
  [ -f "$file" ] || fail "missing $file"
done
case "$fault" in
  "" | swap | length) ;;
  *) fail "SCAN_SHIFT_FAULT is swap or length, not $fault" ;;
esac

mkdir -p "$work"
rm -f "$work"/lewisia_dfe.v "$work"/simulated.v "$work"/arguments "$work"/swap.sed "$work"/sim "$work"/*.log

# netlist without the cells that have no signal pins (fill, tap, decap)
cat > "$work/write_netlist.tcl" << EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!\$signals} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $work/lewisia_dfe.v
EOF
timeout 600 openroad -no_splash -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
  fail "openroad could not write the netlist of $database, see $work/write_netlist.log"
[ -s "$work/lewisia_dfe.v" ] || fail "openroad wrote no netlist, see $work/write_netlist.log"

timeout 300 python3 scripts/scan_chains.py "$work/lewisia_dfe.v" --arguments "$work/arguments" --swap "$work/swap.sed" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "the chains could not be traced, see $work/chains.log"

lengths=$(sed -n 's/^+length[0-9]*=//p' "$work/arguments")
[ "$(echo "$lengths" | wc -l)" -eq 8 ] || fail "no length for every chain in $work/arguments"
longest=$(echo "$lengths" | sort -n | tail -1)
cycles=$((2 * longest + 64))

# Faults for a run that must fail: swap simulates a netlist in which chains 0 and 1 have their scan
# inputs exchanged, and length expects chain 0 one cycle longer than traced.
cp "$work/lewisia_dfe.v" "$work/simulated.v"
if [ "$fault" = swap ]; then
  sed -i -f "$work/swap.sed" "$work/simulated.v"
  cmp -s "$work/lewisia_dfe.v" "$work/simulated.v" && fail "the swap left the netlist unchanged"
  echo "scan_shift: fault injected, scan inputs of chains 0 and 1 swapped in the simulated netlist"
fi
if [ "$fault" = length ]; then
  first=$(echo "$lengths" | head -1)
  sed -i "s/^+length0=.*/+length0=$((first + 1))/" "$work/arguments"
  echo "scan_shift: fault injected, chain 0 expected at length $((first + 1))"
fi

timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/sim" \
  tests/scan_shift/scan_shift_tb.v "$work/simulated.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
  > "$work/compile.log" 2>&1 || fail "iverilog could not compile, see $work/compile.log"

timeout "$limit" vvp -n "$work/sim" $(cat "$work/arguments") +cycles=$cycles > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation did not finish within $limit s"
grep "^scan_shift:" "$work/sim.log"
verdict=$(grep -E "^SCAN_SHIFT (PASS|FAIL)" "$work/sim.log" | tail -1)
wrong=$(awk '/^scan_shift: chain [0-9]+ length/ { bits += $NF == "wrong" ? $(NF - 1) : 0 } END { print bits + 0 }' "$work/sim.log")
case "$verdict" in
  "SCAN_SHIFT PASS")
    [ $status -eq 0 ] || fail "vvp exited with $status"
    echo "scan_shift: PASS (chain lengths $(echo $lengths), $cycles cycles shifted, $database)"
    echo "ITEM scan_shift PASS 0 wrong bits, chain lengths $(echo $lengths)"
    ;;
  "SCAN_SHIFT FAIL")
    echo "ITEM scan_shift FAIL $wrong wrong bits, chain lengths $(echo $lengths)"
    fail "scan_out differs from scan_in after the traced length, see $work/sim.log"
    ;;
  "SCAN_SHIFT FAIL:"*)
    fail "${verdict#SCAN_SHIFT FAIL: }, see $work/sim.log"
    ;;
  *)
    fail "no verdict from the simulation, see $work/sim.log"
    ;;
esac
