source $::env(FLOW_DIR)/setup.tcl
read_stage 3_4_place
read_constraints av

# congestion at placement: a trial global route with the routing step's layer adjustments, not saved
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
file mkdir $stage_dir/reports
global_route -allow_congestion -congestion_report_file $stage_dir/reports/3_4_place_congestion.rpt -verbose

# pictures without the power grid
set picture $::env(PICTURE)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Physical" visible false
save_image -resolution 3 $picture
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 3 [file rootname $picture]_congestion.png
