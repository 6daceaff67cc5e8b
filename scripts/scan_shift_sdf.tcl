# usage: DATABASE=X.odb WORK=DIR [SPEF=X.spef] openroad -no_splash -no_init -exit scripts/scan_shift_sdf.tcl
# Writes, for scripts/scan_shift_timed.sh, the netlist of the database and an SDF at ss and at ff
# under the shift constraints, with every instance renamed to a plain identifier (Icarus's SDF reader
# splits escaped names at the dot), and lists every wire of the scan clock's network from the
# clk_scan port to the clock pins of the registers, the latches and the SRAMs (clock_wires.txt).

set root [file dirname [file dirname [file normalize [info script]]]]
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.ref
set defaults [list \
    TOP lewisia_dfe \
    FLOW_DIR $root/flow \
    CONSTRAINT_DIR $root/constraints \
    STAGE_DIR $root/build/lewisia_dfe \
    SLOW_LIB $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    FAST_LIB $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    SRAM_VIEW_DIR $root/build/lewisia_dfe/views]
foreach {name value} $defaults {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
foreach name {DATABASE WORK} {
    if {![info exists ::env($name)]} {
        puts "scan_shift_timed: FAIL (no $name given)"
        exit 1
    }
}
set work $::env(WORK)
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
read_constraints shift
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && [file exists $::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    puts "scan_shift_timed: FAIL (no SPEF of the routed layout given or found: $::env(SPEF))"
    exit 1
}

set block [ord::get_db_block]

# plain instance names, kept apart from every existing instance and net name (a Verilog module shares
# one name space among nets and instances); the same renaming as scripts/rate_switch_gate.tcl
set taken {}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
    dict set taken [$net getName] 1
}
foreach inst [$block getInsts] {
    dict set taken [$inst getName] 1
}
set count 0
foreach inst [$block getInsts] {
    set old [$inst getName]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $old] && ![dict exists $nets $old]} {
        continue
    }
    set base [regsub -all {[^A-Za-z0-9_]} $old _]
    if {![regexp {^[A-Za-z_]} $base]} {
        set base g_$base
    }
    set new $base
    set k 0
    while {[dict exists $taken $new]} {
        incr k
        set new ${base}_r$k
    }
    dict set taken $new 1
    $inst rename $new
    incr count
}

# The scan clock's network, walked forward from the clk_scan port. A cell whose clock input is
# reached passes the clock on from each output when it is a buffer, an inverter, a gate of the mux
# or a test mux (through its data inputs), or a clock gate (through CLK); a flip-flop, a latch or an
# SRAM ends the walk at its clock pin, and an antenna diode ends it too. Any other cell on the network fails the script, since its
# wires would be missed.
proc cell_family {master} {
    if {[regexp {^sky130_fd_sc_hd__([a-z0-9]+?)_\d+$} $master -> family]} {
        return $family
    }
    return ""
}
proc is_sink {master pin} {
    if {[string match sky130_sram_* $master]} {
        return [string match clk* $pin]
    }
    set family [cell_family $master]
    if {[regexp {^(s?e?df|dl[xrs])} $family]} {
        return [expr {$pin in {CLK CLK_N GATE GATE_N}}]
    }
    return 0
}
proc passes {master pin} {
    set family [cell_family $master]
    if {$family eq "diode"} {
        return 0
    }
    if {$family in {dlclkp sdlclkp}} {
        return [expr {$pin eq "CLK"}]
    }
    if {[regexp {^(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|nand2|nand3|nor2|and2|or2)$} $family]} {
        return 1
    }
    if {$family in {mux2 mux2i}} {
        return [expr {$pin ne "S"}]
    }
    return -1
}
set port [$block findBTerm clk_scan]
if {$port eq "NULL" || $port eq ""} {
    puts "scan_shift_timed: FAIL (no clk_scan port)"
    exit 1
}
set wires {}
set sinks 0
set stages 0
set queue [list [list [$port getNet] clk_scan]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net source
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        lappend wires "$source [$inst getName]/$pin"
        if {[is_sink $master $pin]} {
            incr sinks
            continue
        }
        set through [passes $master $pin]
        if {$through == 0} {
            continue
        }
        if {$through < 0} {
            puts "scan_shift_timed: FAIL (the scan clock reaches $master [$inst getName]/$pin, which the walk does not know)"
            exit 1
        }
        incr stages
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne ""} {
                lappend queue [list [$out getNet] [$inst getName]/[[$out getMTerm] getName]]
            }
        }
    }
}
# every sequential cell's clock pin must be on the network
# The latches of the clk_s75 and clk_s50 branches of the sample clock mux are clocked by the
# converter clocks, not by clk_scan. Their D input is gate_s75 or gate_s50 and the group enable,
# which test_mode holds at 0 through a gate ahead of them, so in shift they hold their branch shut
# whatever their clock does (the bench holds both converter clocks low).
set converter_latches {^u_clock_mux[._]u_(tx|rx|common)_(s75|s50)[._]u_latch$}
set skipped 0
set missed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $converter_latches [$inst getName]] && [string match *dlxtn* $master]} {
        incr skipped
        continue
    }
    foreach name {CLK GATE GATE_N clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || $iterm eq "" || ![is_sink $master $name]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || ![dict exists $seen [$net getName]]} {
            incr missed
            if {$missed <= 5} {
                puts "scan_shift_timed: clock pin [$inst getName]/$name is not reached from clk_scan"
            }
        }
    }
}
if {$skipped != 6} {
    puts "scan_shift_timed: FAIL (expected the six converter branch latches of the sample clock mux, found $skipped)"
    exit 1
}
puts "scan_shift_timed: the six converter branch latches of the sample clock mux are held shut by test_mode and not on the scan clock's network"
if {$missed} {
    puts "scan_shift_timed: FAIL ($missed clock pins of sequential cells are not on the scan clock's network)"
    exit 1
}

# netlist without the cells that have no signal pins (fill, tap, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/lewisia_dfe.v
write_sdf -corner slow -divider / -digits 4 $work/raw_ss.sdf
write_sdf -corner fast -divider / -digits 4 $work/raw_ff.sdf

set channel [open $work/clock_wires.txt w]
puts $channel "database $::env(DATABASE)"
puts $channel "parasitics $parasitics"
puts $channel "renamed $count"
puts $channel "sinks $sinks"
puts $channel "stages $stages"
foreach wire $wires {
    puts $channel "wire $wire"
}
close $channel
puts "scan_shift_timed: netlist and SDF written ($parasitics, $count instances renamed); scan clock network of [llength $wires] wires through $stages cells to $sinks clock pins"
exit 0
