# usage: MODE=av|ghn DATABASE=X.odb [SPEF=X.spef | ESTIMATE=global_routing] REPORT=X.txt openroad -no_splash -exit scripts/clock_report.tcl
# Each item prints one line, ITEM KEY PASS|FAIL FIGURE, with the mode in its key (clock_av_skew).

# environment as the Makefile exports it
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
foreach name {MODE DATABASE REPORT} {
    if {![info exists ::env($name)]} {
        puts "clock_report: FAIL (no $name given)"
        exit 1
    }
}
set mode $::env(MODE)
set report $::env(REPORT)
file delete -force $report
switch -- $mode {
    av { set source clk_s75 }
    ghn { set source clk_s50 }
    default {
        puts "clock_report: FAIL (MODE is av or ghn, not $mode)"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "clock_report: FAIL (missing $::env(DATABASE))"
    exit 1
}

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
read_constraints $mode
set_propagated_clock [all_clocks]

set lines [list "clock_report: clk_samp in $mode from $source, $::env(DATABASE)" \
    "arrivals: latest of each edge at the slow corner, with the derates of $mode.sdc"]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner slow $::env(SPEF)
    lappend lines "parasitics: $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
    lappend lines "parasitics: global route estimate, because no SPEF was given"
} else {
    estimate_parasitics -placement
    lappend lines "parasitics: placement estimate, because no SPEF was given"
}
sta::worst_slack_cmd max

set clock [sta::find_clock clk_samp]
set period [expr {[$clock period] * 1e9}]
set edge_time [dict create rise [expr {[$clock time rise] * 1e9}] fall [expr {[$clock time fall] * 1e9}]]

# latest arrival of each transition at the pin, from the clk_samp edge that causes it
proc latency {pin transition {corner slow}} {
    global edge_time
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner \\S+ clk_samp (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9 - [dict get $edge_time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# mux output of each sink, by its clock net's drivers up to a combining NAND
set block [ord::get_db_block]
set group_of_net {}
proc group_of {net} {
    global group_of_net
    set walked {}
    set group "none"
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[dict exists $group_of_net [$net getName]]} {
            set group [dict get $group_of_net [$net getName]]
            break
        }
        lappend walked [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {^u_clock_mux\.u_combine_(\w+)$} [$inst getName] -> group]} {
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $walked {
        dict set group_of_net $name $group
    }
    return $group
}

# sinks
set sinks [all_registers -clock_pins -clock clk_samp]
set macro_pins 0
set flop_pins 0
set times {}
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[regexp {^u_\w+\.u_macro/clk[01]$} $name]} {
        incr macro_pins
    } else {
        incr flop_pins
    }
    set entry [list $name]
    foreach corner {slow fast} {
        foreach transition {rise fall} {
            lappend entry [latency $pin $transition $corner]
        }
    }
    if {"" in $entry} {
        lappend unclocked $name
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    lappend entry [group_of [$iterm getNet]] $iterm
    lappend times $entry
}

# A sink count far below the design's own means the clock was cut or not found, so the minimum is
# tied to the macros and to half of all register clock pins.
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
set registers [llength [all_registers -clock_pins]]
set sink_figure [format "%d register clock pins and %d SRAM clock pins of %d macros, %d register clock pins in the design" \
    $flop_pins $macro_pins $macros $registers]
set sink_faults {}
if {$macros < 9 || $macro_pins != 2 * $macros || $flop_pins < $registers / 2} {
    lappend sink_faults "implausibly few clk_samp sinks"
}
if {[llength $unclocked]} {
    lappend sink_faults "[llength $unclocked] sinks without a clk_samp arrival at both corners, first [lindex $unclocked 0]"
}
set failed 0

# each mux output's tree
foreach group {tx rx common none} {
    set rises {}
    foreach entry $times {
        if {[lindex $entry 5] eq $group} {
            lappend rises [list [lindex $entry 1] [lindex $entry 0]]
        }
    }
    if {![llength $rises]} {
        continue
    }
    set ordered [lsort -real -index 0 $rises]
    lappend lines [format "tree %s: %d sinks, rise at ss %.3f to %.3f ns (latest %s)" $group [llength $rises] \
        [lindex $ordered 0 0] [lindex $ordered end 0] [lindex $ordered end 1]]
    if {$group eq "none"} {
        lappend sink_faults "[llength $rises] sinks behind no combining NAND"
    }
}
if {[llength $sink_faults]} {
    lappend lines "ITEM clock_${mode}_sinks FAIL $sink_figure, [join $sink_faults {, }]"
    set failed 1
} else {
    lappend lines "ITEM clock_${mode}_sinks PASS $sink_figure, every one behind a combining NAND"
}

# converter port flops, which hang on a branch of the common tree
set port_rises {}
foreach entry $times {
    if {[regexp {^(adc_q|dac_q|gain_q)} [lindex $entry 0]]} {
        lappend port_rises [lindex $entry 1]
    }
}
if {[llength $port_rises]} {
    set port_rises [lsort -real $port_rises]
    lappend lines [format "converter port flops: %d, rise at ss %.3f to %.3f ns" [llength $port_rises] [lindex $port_rises 0] [lindex $port_rises end]]
}

# insertion and skew over every sink, late arrivals at ss with the mode's derates
if {[llength $times]} {
    set ordered [lsort -real -index 1 $times]
    set latest [lindex $ordered end 1]
    set latest_pin [lindex $ordered end 0]
    set latest_iterm [lindex $ordered end 6]
    set earliest [lindex $ordered 0 1]
    set earliest_pin [lindex $ordered 0 0]
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= 3.0 ? "PASS" : "FAIL"}]
    lappend lines [format "ITEM clock_%s_insertion %s %.3f ns at %s, limit 3.000 ns" $mode $verdict $latest $latest_pin]
    set failed [expr {$failed || $verdict eq "FAIL"}]
    set verdict [expr {$skew <= 0.6 ? "PASS" : "FAIL"}]
    lappend lines [format "ITEM clock_%s_skew %s %.3f ns (earliest %.3f ns at %s), limit 0.600 ns" $mode $verdict $skew $earliest $earliest_pin]
    set failed [expr {$failed || $verdict eq "FAIL"}]
}

# Phases at each sink with a 50% duty at the source, at ss and at ff. Both edges take their late
# arrival, because they cross the same cells and an early and late mix would count variation that
# no single path has.
foreach corner {slow fast} offset {1 3} label {ss ff} {
    set high_worst ""
    set low_worst ""
    foreach entry $times {
        set name [lindex $entry 0]
        set high [expr {$period / 2 + [lindex $entry $offset+1] - [lindex $entry $offset]}]
        set low [expr {$period - $high}]
        if {$high_worst eq "" || $high < [lindex $high_worst 0]} {
            set high_worst [list $high $name]
        }
        if {$low_worst eq "" || $low < [lindex $low_worst 0]} {
            set low_worst [list $low $name]
        }
    }
    if {$high_worst eq ""} {
        lappend lines "clock_report: FAIL (no sink has a clk_samp arrival)"
        set failed 1
        break
    }
    foreach phase {high low} worst [list $high_worst $low_worst] {
        lassign $worst width name
        set verdict [expr {$width >= 6.6 ? "PASS" : "FAIL"}]
        lappend lines [format "ITEM clock_%s_%s_phase_%s %s %.3f ns at %s of a %.3f ns period, limit 6.600 ns" $mode $phase $label $verdict $width $name $period]
        set failed [expr {$failed || $verdict eq "FAIL"}]
    }
}

# stages of the latest path at ss, from the combining NAND to the sink, with the rising sink edge
if {[llength $times]} {
    array set scene_keys {-scene slow}
    set corner [sta::parse_scene_required scene_keys]
    set load $latest_iterm
    set stages {}
    set transition rise
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$load getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set cell_name [$cell getName]
        set out_pin [get_pins "$cell_name/[[$driver getMTerm] getName]"]
        set arrival [latency $out_pin $transition]
        set capacitance [expr {[[get_nets [$net getName]] capacitance $corner max] * 1e12}]
        set master [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]
        set input [expr {[regexp {^u_clock_mux\.u_combine_} $cell_name] ? "" : [$cell findITerm A]}]
        set delay ""
        if {$input ne "" && $input ne "NULL"} {
            set in_transition [expr {$transition eq "rise" ? "fall" : "rise"}]
            set delay [expr {$arrival - [latency [get_pins "$cell_name/A"] $in_transition]}]
        }
        set stages [linsert $stages 0 [list $cell_name $master $capacitance $arrival $delay $transition]]
        if {$input eq "" || $input eq "NULL"} {
            break
        }
        set load $input
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    lappend lines "latest path at ss (stage, cell, load, output edge, arrival, delay from its input):"
    foreach stage $stages {
        lassign $stage cell_name master capacitance arrival delay transition
        lappend lines [format "  %-28s %-10s %6.3f pF %s %6.3f ns %s" $cell_name $master $capacitance $transition $arrival \
            [expr {$delay eq "" ? "" : [format "%6.3f ns" $delay]}]]
    }
}

lappend lines [expr {$failed ? "clock_report: FAIL ($mode)" : "clock_report: PASS ($mode)"}]
file mkdir [file dirname $report]
set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
exit $failed
