source $::env(FLOW_DIR)/setup.tcl
read_stage 3_3_scan_stitch
read_constraints av

# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow leaves them free, so
# that repair also buffers the scan enable, which reaches every scan flop.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement

# a buffer at every switching port
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_timing -setup -setup_margin 0.1 -max_utilization 70

report_worst_slack -max
report_tns

global_connect
write_db $stage_dir/3_4_resize.odb
