source $::env(FLOW_DIR)/setup.tcl
read_stage 5_1_global_route
set_thread_count $::env(ROUTE_THREADS)
source $::env(FLOW_DIR)/rc.tcl

file mkdir $stage_dir/reports
detailed_route \
    -output_drc $stage_dir/reports/5_2_route_drc.rpt \
    -or_seed 42 -droute_end_iter 30 -verbose 1

# Long nets rerouted by the detailed router can break the antenna rule again.
check_antennas -report_file $stage_dir/reports/5_2_route_antenna.rpt

write_db $stage_dir/5_2_route.odb
