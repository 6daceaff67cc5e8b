source $::env(FLOW_DIR)/setup.tcl
read_stage 5_2_route
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
read_constraints av
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# The clock tree's root and port buffers drive nets of their own names, which a SPEF cannot tell
# apart: the instances are renamed first.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}

# routed parasitics
# One extraction with the nominal rules serves both corners here. Sign-off extracts again with its
# own corner rules, so repair keeps a margin.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $stage_dir/5_3_eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# pins and places before the edit
set before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before [$net getName] [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75 -max_buffer_percent 5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# A net keeps its wires only if its pins and their cells are unchanged.
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $now} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        lappend pins $cell/[[$iterm getMTerm] getName]
        if {[dict exists $moved $cell]} {
            set touched 1
        }
    }
    set name [$net getName]
    if {$touched || ![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $moved] cells added, moved or resized, $rerouted nets to route again"
global_route -end_incremental

source $::env(FLOW_DIR)/rc.tcl
detailed_route \
    -output_drc $stage_dir/reports/5_3_eco_drc.rpt \
    -or_seed 42 -droute_end_iter 30 -verbose 1
check_antennas -report_file $stage_dir/reports/5_3_eco_antenna.rpt

global_connect
write_db $stage_dir/5_3_eco.odb
