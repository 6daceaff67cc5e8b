source $::env(FLOW_DIR)/setup.tcl
read_stage 6_final

# routed parasitics for the project's own clock reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
