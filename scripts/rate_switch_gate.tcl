# usage: DATABASE=X.odb WORK=DIR [SPEF=X.spef] openroad -no_splash -no_init -exit scripts/rate_switch_gate.tcl
# Writes, for scripts/rate_switch_gate.sh, the netlist of the database and an SDF at ss and at ff, with
# every instance renamed to a plain identifier (Icarus's SDF reader splits escaped names at the dot),
# and finds the three clk_samp mux outputs and the sink of largest insertion at ss in each tree.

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
# Both converter branches of every mux output toggle in the run, so the case analysis that closes
# the clk_s50 branches in av is taken back. test_mode, scan_en and clk_scan stay at 0 as in the run.
set groups {tx rx common}
foreach group $groups {
    foreach pin [list u_clock_mux.u_${group}_s50.u_enable/A u_clock_mux.u_${group}_s50.u_latch/Q] {
        unset_case_analysis [get_pins $pin]
    }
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

# latest clk_samp rise at a pin, as scripts/clock_report.tcl takes it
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

proc split_pin {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

# mux outputs: the pins on which the constraints define clk_samp
set block [ord::get_db_block]
set mux_pin {}
foreach pin [get_property [get_clocks clk_samp] sources] {
    lassign [split_pin $pin] inst_name port
    if {![regexp {^u_clock_mux\.u_combine_(\w+)$} $inst_name -> group] || $group ni $groups} {
        puts "rate_switch_gate: FAIL (clk_samp is defined on $inst_name/$port, no combining NAND of the mux)"
        exit 1
    }
    dict set mux_pin $group $pin
}
foreach group $groups {
    if {![dict exists $mux_pin $group]} {
        puts "rate_switch_gate: FAIL (clk_samp is not defined on the $group output of the mux)"
        exit 1
    }
}

# group enable inputs of the RX branch gates, which the monitor holds asserted through the flips
set holds {}
foreach branch {s75 s50} {
    set inst [$block findInst u_clock_mux.u_rx_${branch}.u_enable]
    if {$inst eq "NULL"} {
        puts "rate_switch_gate: FAIL (no instance u_clock_mux.u_rx_${branch}.u_enable)"
        exit 1
    }
    set iterm [$inst findITerm B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "rate_switch_gate: FAIL (u_clock_mux.u_rx_${branch}.u_enable has no net on B)"
        exit 1
    }
    lappend holds [list $branch [$inst getName] $inst]
}

# Tree of a sink: its clock net's drivers, through input A, up to a combining NAND. The stages are
# kept as (driver pin, load pin) wires for the SDF (see scripts/rate_switch_gate.py).
proc trace {load} {
    set wires {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$load getNet]
        if {$net eq "NULL" || $net eq ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend wires [list $driver $load]
        if {[regexp {^u_clock_mux\.u_combine_(\w+)$} [$inst getName] -> group]} {
            return [list $group $wires]
        }
        set load [$inst findITerm A]
        if {$load eq "NULL" || $load eq ""} {
            break
        }
    }
    return [list none $wires]
}

set group_of_net {}
set latest {}
set sinks 0
dict set count none 0
foreach group $groups {
    dict set count $group 0
}
foreach pin [all_registers -clock_pins -clock clk_samp] {
    set time [latest_rise $pin]
    if {$time eq ""} {
        continue
    }
    incr sinks
    lassign [split_pin $pin] inst_name port
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm $port]
    set net [[$iterm getNet] getName]
    if {![dict exists $group_of_net $net]} {
        dict set group_of_net $net [lindex [trace $iterm] 0]
    }
    set group [dict get $group_of_net $net]
    dict incr count $group
    if {![dict exists $latest $group] || $time > [lindex [dict get $latest $group] 0]} {
        dict set latest $group [list $time $pin $iterm]
    }
}
if {$sinks < 1000} {
    puts "rate_switch_gate: FAIL (only $sinks clk_samp sinks with an arrival at ss)"
    exit 1
}
if {[dict get $count none]} {
    puts "rate_switch_gate: FAIL ([dict get $count none] clk_samp sinks lead back to no combining NAND of the mux)"
    exit 1
}
foreach group $groups {
    if {![dict exists $latest $group]} {
        puts "rate_switch_gate: FAIL (no clk_samp sink on the $group output of the mux)"
        exit 1
    }
}

# mux outputs and sinks with their arrivals at both corners, before the renaming
set points {}
set path_wires {}
foreach group $groups {
    set pin [dict get $mux_pin $group]
    lassign [split_pin $pin] inst_name port
    set inst [sta::sta_to_db_inst [$pin instance]]
    set mux_ss [latest_rise $pin]
    set mux_ff [latest_rise $pin fast]
    lappend points [list mux $group $inst_name $inst $port $mux_ss]
    lassign [dict get $latest $group] time pin iterm
    lassign [split_pin $pin] inst_name port
    lassign [trace $iterm] traced wires
    if {$traced ne $group} {
        puts "rate_switch_gate: FAIL (the clock path from $inst_name/$port does not lead back to the $group output)"
        exit 1
    }
    # the timer gives the mux output one arrival at both corners, so the sink is taken after it
    set lags [format "%.4f %.4f" [expr {$time - $mux_ss}] [expr {[latest_rise $pin fast] - $mux_ff}]]
    lappend points [list sink $group $inst_name [$iterm getInst] $port $time $lags]
    dict set path_wires $group $wires
}

# plain instance names, kept apart from every existing instance and net name
# (a Verilog module shares one name space among nets and instances, and the tree has both named
# clk_samp_tx_trunk, for one)
set taken {}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
    dict set taken [$net getName] 1
}
foreach inst [$block getInsts] {
    dict set taken [$inst getName] 1
}
set renamed 0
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
    incr renamed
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

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set channel [open $work/points.txt w]
puts $channel "database $::env(DATABASE)"
puts $channel "parasitics $parasitics"
puts $channel "sinks $sinks"
puts $channel "renamed $renamed"
foreach group $groups {
    puts $channel "tree $group [dict get $count $group]"
}
foreach point $points {
    lassign $point kind group inst_name inst port ss lags
    puts $channel [string trim [format "%s %s %s %s %s %.4f %s" $kind $group $inst_name [$inst getName] $port $ss $lags]]
}
foreach hold $holds {
    lassign $hold branch inst_name inst
    puts $channel "enable rx $branch $inst_name [$inst getName] B"
}
foreach group $groups {
    foreach wire [dict get $path_wires $group] {
        lassign $wire driver load
        puts $channel "wire $group [pin_name $driver] [pin_name $load]"
    }
}
close $channel
set channel [open $work/points.vh w]
foreach point $points {
    lassign $point kind group inst_name inst port
    puts $channel "`define GATE_[string toupper ${kind}_$group] lewisia_dfe_tb.dut.[$inst getName].$port"
}
foreach hold $holds {
    lassign $hold branch inst_name inst
    puts $channel "`define GATE_ENABLE_RX_[string toupper $branch] lewisia_dfe_tb.dut.[$inst getName].B"
}
close $channel
foreach point $points {
    lassign $point kind group inst_name inst port ss
    set label [expr {$kind eq "mux" ? "mux output" : "latest sink"}]
    puts [format "rate_switch_gate: %s %s %s/%s at %.3f ns (ss)" $group $label $inst_name $port $ss]
}
foreach hold $holds {
    lassign $hold branch inst_name
    puts "rate_switch_gate: rx group enable held at $inst_name/B through the flips"
}
puts [format "rate_switch_gate: %d clk_samp sinks (tx %d, rx %d, common %d), %s" $sinks \
    [dict get $count tx] [dict get $count rx] [dict get $count common] $parasitics]
exit 0
