source $::env(FLOW_DIR)/setup.tcl
read_stage 4_1_cts

# Port budgets follow the tree from here on: the SDC is read again with the tree built, so that
# its port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints av
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# setup first, then hold at the fast corner with a margin for extraction
repair_design
repair_timing -setup -setup_margin 0.05 -max_utilization 70
repair_timing -hold -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 10

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

global_connect
write_db $stage_dir/4_2_cts_repair.odb
