source $::env(FLOW_DIR)/setup.tcl
read_stage 4_2_cts_repair

# Scan shift has hold checks of its own, which the functional constraints do not time: every scan
# hop between registers, across the clock roots too, and the ports against clk_scan at each root.
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift before repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 5

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

global_connect
write_db $stage_dir/4_3_shift_repair.odb
