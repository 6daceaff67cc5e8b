# usage: MODE=av|ghn DATABASE=X.odb [SPEF=X.spef] REPORT=X.txt openroad -no_splash -exit scripts/clock_report.tcl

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
} else {
    estimate_parasitics -placement
    lappend lines "parasitics: placement estimate, because no SPEF was given"
}
sta::worst_slack_cmd max

set clock [sta::find_clock clk_samp]
set period [expr {[$clock period] * 1e9}]
set edge_time [dict create rise [expr {[$clock time rise] * 1e9}] fall [expr {[$clock time fall] * 1e9}]]

# latest arrival of each transition at the pin, from the clk_samp edge that causes it
proc latency {pin transition} {
    global edge_time
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk_samp ([v^]) \(clock prop\)} [$path tag] -> mark]} {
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

# sinks
set sinks [all_registers -clock_pins -clock clk_samp]
set macro_pins 0
set flop_pins 0
set rise_times {}
set fall_times {}
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[regexp {^u_\w+\.u_macro/clk[01]$} $name]} {
        incr macro_pins
    } else {
        incr flop_pins
    }
    set rise [latency $pin rise]
    set fall [latency $pin fall]
    if {$rise eq "" || $fall eq ""} {
        lappend unclocked $name
        continue
    }
    lappend rise_times [list $rise $name]
    lappend fall_times [list $fall $name]
}

# A sink count far below the design's own means the clock was cut or not found, so the minimum is
# tied to the macros and to half of all register clock pins.
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
set registers [llength [all_registers -clock_pins]]
lappend lines [format "sinks: %d register clock pins and %d SRAM clock pins of %d macros, %d register clock pins in the design" \
    $flop_pins $macro_pins $macros $registers]
set failed 0
if {$macros < 9 || $macro_pins != 2 * $macros || $flop_pins < $registers / 2} {
    lappend lines "sinks: FAIL (implausibly few clk_samp sinks)"
    set failed 1
}
if {[llength $unclocked]} {
    lappend lines "sinks: FAIL ([llength $unclocked] sinks without a clk_samp arrival at the slow corner, first [lindex $unclocked 0])"
    set failed 1
}

# insertion and skew, late arrivals with the mode's derates
if {[llength $rise_times]} {
    set ordered [lsort -real -index 0 $rise_times]
    lassign [lindex $ordered end] latest latest_pin
    lassign [lindex $ordered 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= 3.0 ? "PASS" : "FAIL"}]
    lappend lines [format "insertion: %.3f ns at %s, limit 3.000 ns: %s" $latest $latest_pin $verdict]
    set failed [expr {$failed || $verdict eq "FAIL"}]
    set verdict [expr {$skew <= 0.6 ? "PASS" : "FAIL"}]
    lappend lines [format "skew: %.3f ns (earliest %.3f ns at %s), limit 0.600 ns: %s" $skew $earliest $earliest_pin $verdict]
    set failed [expr {$failed || $verdict eq "FAIL"}]
}

# Phases at each sink with a 50% duty at the source. Both edges take their late arrival, because
# they cross the same cells and an early and late mix would count variation that no single path has.
set high_worst ""
set low_worst ""
foreach rise_entry $rise_times fall_entry $fall_times {
    set name [lindex $rise_entry 1]
    set high [expr {$period / 2 + [lindex $fall_entry 0] - [lindex $rise_entry 0]}]
    set low [expr {$period - $high}]
    if {$high_worst eq "" || $high < [lindex $high_worst 0]} {
        set high_worst [list $high $name]
    }
    if {$low_worst eq "" || $low < [lindex $low_worst 0]} {
        set low_worst [list $low $name]
    }
}
if {$high_worst ne ""} {
    foreach phase {high low} worst [list $high_worst $low_worst] {
        lassign $worst width name
        set verdict [expr {$width >= 6.6 ? "PASS" : "FAIL"}]
        lappend lines [format "%s phase: %.3f ns at %s of a %.3f ns period, limit 6.600 ns: %s" $phase $width $name $period $verdict]
        set failed [expr {$failed || $verdict eq "FAIL"}]
    }
} else {
    lappend lines "clock_report: FAIL (no sink has a clk_samp arrival)"
    set failed 1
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
