# usage: DATABASE=X.odb WORK=DIR [SPEF=X.spef] openroad -no_splash -no_init -exit scripts/rate_switch_gate.tcl
# Writes, for scripts/rate_switch_gate.sh, the netlist of the database and an SDF at ss and at ff, with
# every instance renamed to a plain identifier (Icarus's SDF reader splits escaped names at the dot),
# and finds the clk_samp mux output and the sink of largest insertion at ss.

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
        puts "rate_switch_gate: FAIL (no $name given)"
        exit 1
    }
}
set work $::env(WORK)
set mode av
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
read_constraints $mode
set_propagated_clock [all_clocks]
# Both converter branches of the mux toggle in the run, so the case analysis that closes the clk_s50
# branch in av is taken back; test_mode, scan_en and clk_scan stay at 0 as in the run.
foreach pin {u_clock_mux.u_gate_s75/GATE u_clock_mux.u_gate_s50/GATE u_clock_mux.u_gate_scan/GATE
             u_clock_mux.u_gate_s50/GCLK u_clock_mux.u_gate_scan/GCLK} {
    unset_case_analysis [get_pins $pin]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && [file exists $::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate (no SPEF)"
}
sta::worst_slack_cmd max

# clk_samp with av on the mux: the rise arrival at each sink at ss, as scripts/clock_report.tcl takes it
set clock [sta::find_clock clk_samp]
set edge_rise [expr {[$clock time rise] * 1e9}]
proc latest_rise {pin {corner slow}} {
    global edge_rise
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner \\S+ clk_samp \\^ \\(clock prop\\)" [$path tag]]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9 - $edge_rise}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
set arrivals {}
set sinks 0
foreach pin [all_registers -clock_pins -clock clk_samp] {
    set time [latest_rise $pin]
    if {$time eq ""} {
        continue
    }
    incr sinks
    lappend arrivals [list $time $pin]
}
if {$sinks < 1000} {
    puts "rate_switch_gate: FAIL (only $sinks clk_samp sinks with an arrival at ss)"
    exit 1
}
# A sink behind a clock gate that the run keeps closed never sees a phase (the latest sink of the 4_3
# database is a matched filter flop, whose gate is closed while transmitting), so the phases are
# measured at the latest sink whose leaf gate has its GATE tied high (a free gate) or that has none.
proc runs_free {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [get_full_name $pin]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return 1
    }
    set gate [$driver getInst]
    if {![string match *dlclkp* [[$gate getMaster] getName]]} {
        return 1
    }
    set enable [[$gate findITerm GATE] getNet]
    set tie [$enable getFirstOutput]
    return [expr {$tie ne "NULL" && $tie ne "" && [string match *conb* [[[$tie getInst] getMaster] getName]]
                  && [[$tie getMTerm] getName] eq "HI"}]
}
set ordered [lsort -real -decreasing -index 0 $arrivals]
lassign [lindex $ordered 0] latest_all latest_all_pin
set latest_all_name [get_full_name $latest_all_pin]
set best ""
foreach entry $ordered {
    if {[runs_free [lindex $entry 1]]} {
        set best $entry
        break
    }
}
if {$best eq ""} {
    puts "rate_switch_gate: FAIL (no clk_samp sink behind a free clock gate)"
    exit 1
}
lassign $best insertion sink_pin
proc split_pin {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}
lassign [split_pin $sink_pin] sink_inst sink_port
# the mux output: the pin on which the mode's constraints define clk_samp
set source_pins [get_property [get_clocks clk_samp] sources]
if {[llength $source_pins] != 1} {
    puts "rate_switch_gate: FAIL (clk_samp has [llength $source_pins] source pins)"
    exit 1
}
set mux_pin [lindex $source_pins 0]
lassign [split_pin $mux_pin] mux_inst mux_port
set sink_db [sta::sta_to_db_inst [$sink_pin instance]]
set mux_db [sta::sta_to_db_inst [$mux_pin instance]]
set mux_arrival [latest_rise $mux_pin]
set mux_fast [latest_rise $mux_pin fast]
set sink_fast [latest_rise $sink_pin fast]

# plain instance names, kept apart from every existing instance and net name
set block [ord::get_db_block]
# (a Verilog module shares one name space among nets and instances, and the tree has both named
# clk_samp_root, for one)
set taken {}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
    dict set taken [$net getName] 1
}
foreach inst [$block getInsts] {
    dict set taken [$inst getName] 1
}
set renamed {}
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
    dict set renamed $old $new
    incr count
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

# The clock path from the mux output to the latest sink, wire by wire (driver pin, load pin), so that
# the SDF can keep those wires' own delays (see scripts/rate_switch_gate.py).
set wires {}
set load [$sink_db findITerm $sink_port]
for {set level 0} {$level < 64} {incr level} {
    set net [$load getNet]
    if {$net eq "NULL" || $net eq ""} {
        break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        break
    }
    set inst [$driver getInst]
    lappend wires "[$inst getName]/[[$driver getMTerm] getName] [[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[$inst getName] eq [$mux_db getName]} {
        break
    }
    set load ""
    foreach name {A CLK} {
        set found [$inst findITerm $name]
        if {$found ne "NULL" && $found ne ""} {
            set load $found
            break
        }
    }
    if {$load eq ""} {
        break
    }
}
if {![llength $wires] || [lindex [split [lindex [lindex $wires end] 0] /] 0] ne [$mux_db getName]} {
    puts "rate_switch_gate: FAIL (the clock path from [$sink_db getName] does not lead back to the mux output)"
    exit 1
}

set channel [open $work/points.txt w]
puts $channel "database $::env(DATABASE)"
puts $channel "parasitics $parasitics"
puts $channel "sinks $sinks"
puts $channel [format "latest_of_all %s %.4f" $latest_all_name $latest_all]
puts $channel "renamed $count"
puts $channel [format "mux %s %s %s %.4f %.4f" $mux_inst [$mux_db getName] $mux_port $mux_arrival $mux_fast]
puts $channel [format "sink %s %s %s %.4f %.4f" $sink_inst [$sink_db getName] $sink_port $insertion $sink_fast]
foreach wire $wires {
    puts $channel "wire $wire"
}
close $channel
set channel [open $work/points.vh w]
puts $channel "`define GATE_MUX_OUT lewisia_dfe_tb.dut.[$mux_db getName].$mux_port"
puts $channel "`define GATE_SINK lewisia_dfe_tb.dut.[$sink_db getName].$sink_port"
close $channel
puts [format "rate_switch_gate: mux output %s/%s, latest free-running clk_samp sink %s/%s at %.3f ns (latest of all %s at %.3f ns; ss, %s, %d sinks)" \
    $mux_inst $mux_port $sink_inst $sink_port $insertion $latest_all_name $latest_all $parasitics $sinks]
exit 0
