source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(REPORT_STAGE)
set mode $::env(MODE)
read_constraints $mode
estimate_parasitics -placement

set report $stage_dir/reports/$::env(REPORT_STAGE)_$mode.rpt
file mkdir [file dirname $report]
utl::redirectFileBegin $report
puts "mode $mode, ideal clocks, placement parasitics"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew input_pins} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
