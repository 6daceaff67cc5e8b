source $::env(FLOW_DIR)/setup.tcl
read_stage 2_3_pdn
read_constraints av

# low target density and no routability inflation, since the macros already spread the logic
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
if {$::env(PLACE_TIMING)} {
    global_placement -timing_driven -density 0.5
} else {
    global_placement -density 0.5
}

write_db $stage_dir/3_1_global_place.odb
