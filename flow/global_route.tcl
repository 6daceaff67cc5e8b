source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl
read_stage 4_3_shift_repair
set ::clock_tree_built 1
read_constraints av
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Lower layers keep room for pin access and the cells' own met1. The router's default of 0.2 on
# every layer left the detector bank's channels overflowing at placement. At 0.45 on met1 and 0.35
# on met2 the west mouth of the channel between the detector rows and the vertical strip east of
# the far row overflowed, and nets were sent across the SRAMs instead.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The global router prices a path over an SRAM like any other unit of overflow, so with
# -allow_congestion it can leave a net across a macro, which detailed routing then shorts.
# A guide of a signal net inside a macro outline fails the stage, except in the ring of edge
# gcells when the net has a pin on that macro.
proc macro_crossings {{fail 1}} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set crossings {}
    set guides 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set owned {}
        foreach iterm [$net getITerms] {
            lappend owned [[$iterm getInst] getName]
        }
        foreach guide [$net getGuides] {
            incr guides
            set box [$guide getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach outline $outlines {
                lassign $outline name x0 y0 x1 y1
                if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                    continue
                }
                set edge [expr {$x < $x0 + $step || $x > $x1 - $step || $y < $y0 + $step || $y > $y1 - $step}]
                if {!$edge || $name ni $owned} {
                    lappend crossings [list [$net getName] $name [[$guide getLayer] getName]]
                }
            }
        }
    }
    if {$guides == 0} {
        error "no route guides to check"
    }
    foreach crossing [lrange $crossings 0 19] {
        puts "macro crossing: net [lindex $crossing 0] over [lindex $crossing 1] on [lindex $crossing 2]"
    }
    if {[llength $crossings] > 0} {
        if {$fail} {
            error "[llength $crossings] route guides of signal nets lie over SRAM macros"
        }
        puts "macro crossings: [llength $crossings] route guides of signal nets lie over SRAM macros"
        return
    }
    puts "macro crossings: none in $guides route guides"
}

file mkdir $stage_dir/reports
pin_access

# The overflow left is in the gcell row along each SRAM's top edge, where the router allows one
# vertical track for each pin and none between them, although the row lies almost wholly outside
# the macro. Ten rounds of rip-up and reroute still left nets cutting the macros' corners to reach
# that row, and thirty cleared them.
proc route_all {} {
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::stage_dir/reports/5_1_congestion.rpt
    macro_crossings
}
route_all

# repair on global route parasitics
# Cells that repair does not touch are locked while the new and resized ones are legalized. The
# design is then routed again from the start. Incremental routing during repair spent each of its
# rip-up rounds on the overflow along the SRAM top edges again: repair_design had not finished after
# 16 minutes with the first route's 30 rounds, and with 3 rounds the closing incremental route had
# not finished after 15.
set start [clock seconds]
proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}
estimate_parasitics -global_routing
puts "global route parasitics, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Timing repair holds test mode off: the reset bypass joins the reset ports straight to every
# reset pin in test mode only, and the shift constraints time that.
set_case_analysis 0 [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
puts "repair_design done after [elapsed]"
repair_timing -setup -setup_margin 0.1 -max_utilization 75
puts "setup repair done after [elapsed]"
repair_timing -hold -hold_margin 0.1 -max_utilization 75 -max_buffer_percent 5
puts "hold repair done after [elapsed]"
unset_case_analysis [get_ports test_mode]

legalize $places
route_all
puts "routed again after [elapsed]"

# antenna repair
# Without -allow_congestion the reroute after a repair keeps ripping up and rerouting the nets
# around any overflow until none is left, and the overflow along the SRAM top edges cannot be
# removed. The diodes come after timing repair here, and the ECO stage's repair sees them.
set firm [firm_cells]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
hold_firm $firm
check_placement

# What the repair leaves gets antenna buffers (flow/legalize.tcl); the design is routed again and
# the repair runs once more.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
if {[antenna_buffers $stage_dir/reports/5_1_antenna_before_buffers.rpt] > 0} {
    legalize $places
    route_all
    set firm [firm_cells]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
    hold_firm $firm
    check_placement
    puts "antenna buffers routed and repaired after [elapsed]"
}
check_antennas -report_file $stage_dir/reports/5_1_antenna.rpt

# The antenna reroute can leave a jumpered net over a macro edge, where the detailed router may
# still find a way round. Such guides are listed and the detailed router's markers judge them.
macro_crossings 0

estimate_parasitics -global_routing
puts "global route parasitics, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

global_connect
write_db $stage_dir/5_1_global_route.odb
