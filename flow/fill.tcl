source $::env(FLOW_DIR)/setup.tcl
read_stage 5_3_eco

# decap_12 abutted on the left of an and2_0 leaves an npc notch (npc.2), so the widest fill is decap_8
filler_placement {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# An instance that shares its name with a net cannot be read back from Verilog: the clock tree's
# root and port buffers drive nets of their own names.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "instances renamed apart from nets: $renamed"

write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
