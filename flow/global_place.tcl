source $::env(FLOW_DIR)/setup.tcl
read_stage 2_3_pdn
read_constraints av

# Low target density and no routability inflation. With the east side strip closed to the band
# logic, a target of 0.5 packed it into the middle 1.2 mm of the 2 mm band, and the first global
# route of that placement ran five times as long as before. At 0.35 it spreads over the band.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
if {$::env(PLACE_TIMING)} {
    global_placement -timing_driven -density 0.35
} else {
    global_placement -density 0.35
}

write_db $stage_dir/3_1_global_place.odb
