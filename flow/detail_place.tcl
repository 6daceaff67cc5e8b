source $::env(FLOW_DIR)/setup.tcl
read_stage 3_4_resize
read_constraints av

# Abutted to some neighbours, conb_1 and and2_0 leave a notch in the npc layer under 0.27 um
# (npc.2). Every pair of the masters in the netlist was checked on the kit's layouts
# (scripts/npc_abutment.py), and each failing pair holds one of these two. Every legalization
# keeps one site free on each side of them.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# The converter port flops and the clock mux stay where they are from here on, so that clock tree
# and hold repair cannot pull them away from their pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^(adc_q|dac_q|gain_q)\\?\[\d+\\?\]|^u_clock_mux\.} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

write_db $stage_dir/3_5_place.odb
