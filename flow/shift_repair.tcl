# Scan shift has hold checks of its own, which the functional constraints do not time: every scan
# hop between registers, across the clock roots too, and the ports against clk_scan at each root.
# Each corner is repaired in a session of its own, as sign-off times it. With both corners loaded,
# the scan clock's latency at the three mux outputs mixed the corners (the slow corner's late
# latency against the fast launch), and repair put 3,984 hold buffers on hops that met hold by
# 0.12 ns at ff with the fast corner alone.
set_thread_count 4
set stage_dir $::env(STAGE_DIR)
set corner $::env(SHIFT_CORNER)
switch -- $corner {
    fast { set input 4_2_cts_repair; set output 4_3_shift_fast; set lib $::env(FAST_LIB) }
    slow { set input 4_3_shift_fast; set output 4_3_shift_repair; set lib $::env(SLOW_LIB) }
    default { error "SHIFT_CORNER is fast or slow, not $corner" }
}
define_corners $corner
read_liberty -corner $corner $lib
read_liberty -corner $corner $::env(SRAM_VIEW_DIR)/sram_$corner.lib
read_db $stage_dir/$input.odb
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
source $::env(FLOW_DIR)/rc.tcl

# any warning while the SDC is read fails the stage, as in every other stage
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(CONSTRAINT_DIR)/shift.sdc
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[regexp {^\[WARNING [A-Z]+-\d+\]} $line]} {
        error "shift.sdc: $line"
    }
}
source $::env(FLOW_DIR)/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift before repair at the $corner corner"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 5

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift after repair at the $corner corner"
report_worst_slack -max
report_worst_slack -min
report_tns -min

global_connect
write_db $stage_dir/$output.odb
