source $::env(FLOW_DIR)/setup.tcl
read_stage 4_2_cts_repair
set ::clock_tree_built 1
read_constraints av
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Lower layers keep room for pin access and the cells' own met1. The router's default of 0.2 on
# every layer left the detector bank's channels overflowing at placement.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

file mkdir $stage_dir/reports
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $stage_dir/reports/5_1_congestion.rpt

# Antennas are not repaired here. With 510 of overflow left, the first round found 1,459
# violations, inserted 809 jumpers and 4,820 diodes, and its reroute of 2,782 nets had not
# finished after 28 minutes.

# timing is read here and repaired after routing
estimate_parasitics -global_routing
puts "global route parasitics"
report_worst_slack -max
report_worst_slack -min

report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

global_connect
write_db $stage_dir/5_1_global_route.odb
