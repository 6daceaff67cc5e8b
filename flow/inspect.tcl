source $::env(FLOW_DIR)/setup.tcl
read_stage 3_5_place
read_constraints av

# congestion at placement: a trial global route with the routing step's layer adjustments, not saved
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
file mkdir $stage_dir/reports
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $stage_dir/reports/3_5_place_congestion.rpt
