source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl
read_stage 5_2_route
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
read_constraints av
# Scan enable and test mode are left free, so that repair sees their nets. The scan clock stays held
# low and repair leaves its net alone: on the 062af3c layout, and in a trial of commit 2c522fa,
# repeaters that av repair put on it delayed the reference of the register port's input budget
# and the host clock by different amounts, and shift removal at u_reset_host failed by 0.51 and
# 0.75 ns. The net gets one repeater of its own instead, where it branches, from the clock tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Repair runs in av only. The converter outputs' setup budget in ghn (20 ns less 0.6 ns of
# uncertainty and 15.4 ns) is 0.2 ns tighter than in av (13.333 ns less 0.4 and 8.733), and on the
# 062af3c layout agc_gain and dac_data[8] missed it by up to 0.11 ns, so repair gets ghn's budget.
set_output_delay -clock clk_s75 -max 8.933 [get_ports {dac_data* agc_gain*}]
set start [clock seconds]

# The clock tree's root and port buffers drive nets of their own names, which a SPEF cannot tell
# apart: the instances are renamed first.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}

proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}

# Buffers in a chain between a converter output's port flop and its port buffer. Each of them
# drives one load only, the next buffer or the port buffer.
proc output_chain_buffers {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
            set port_buffer ""
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set port_buffer [$iterm getInst]
                }
            }
            if {$port_buffer eq ""} {
                continue
            }
            set inst $port_buffer
            while 1 {
                set input ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        set input [$iterm getNet]
                    }
                }
                if {$input eq "" || $input eq "NULL"} {
                    break
                }
                set driver ""
                foreach iterm [$input getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match "sky130_fd_sc_hd__buf_*" [[$driver getMaster] getName]]
                    || [llength [$input getITerms]] != 2 || [$driver isDoNotTouch]} {
                    break
                }
                lappend names [$driver getName]
                set inst $driver
            }
        }
    }
    return $names
}

proc report_state {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s, %s corner: setup %.3f ns (TNS %.2f ns), hold %.3f ns (TNS %.2f ns)" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
    set text [utl::redirectStringEnd]
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> check]} {
            continue
        }
        if {[string match "*(VIOLATED)" $line]} {
            dict incr counts $check
        }
    }
    puts "$label, slow corner: [dict get $counts slew] pins over the slew limit,\
        [dict get $counts capacitance] over capacitance, [dict get $counts fanout] over fanout"
    dict set counts setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
    return $counts
}

# Each corner gets the kit's own rules for it, max RC at the slow corner and min RC at the fast
# one, as sign-off extracts them.
proc extract_corners {name} {
    set rules [file normalize $::env(TECH_LEF)/../../../../libs.tech/openlane]
    foreach {corner extreme} {slow max fast min} {
        extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extreme.calibre
        write_spef $::stage_dir/${name}_$corner.spef
    }
}

proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# routed parasitics
define_process_corner -ext_model_index 0 routed
extract_corners 5_3_eco_before

# Extraction rewrites every net's wire in its own order, with junctions and shorts, and the
# detailed router misreads some of those paths as diagonal wires (DRT-1010). The wires are put
# back as the router wrote them, from the stage's database.
proc restore_wires {file} {
    set saved [odb::dbDatabase_create]
    odb::read_db $saved $file
    set saved_block [[$saved getChip] getBlock]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set saved_net [$saved_block findNet [$net getName]]
        if {$saved_net ne "NULL" && [$saved_net getWire] ne "NULL"} {
            [odb::dbWire_create $net] append [$saved_net getWire]
        }
    }
    odb::dbDatabase_destroy $saved
}
restore_wires $stage_dir/5_2_route.odb

foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_3_eco_before_$corner.spef
}
report_state "before repair"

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

# The clock tree's non-default rules are taken off, because incremental global routing can stop
# on them with a heap underflow (GRT-0183). They are put back before detailed routing, which routes
# the whole design again: on the 062af3c layout, without them, the clk_samp trunk came out at
# the default width and spacing.
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules [$net getName] [[$net getNonDefaultRule] getName]
        $net setNonDefaultRule NULL
    }
}
puts "eco: non-default rules taken off [dict size $rules] nets"

# repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Timing repair holds test mode off: the reset bypass joins the reset ports straight to every
# reset pin in test mode only, and the shift constraints time that.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75 -max_buffer_percent 5
puts "repair done after [elapsed]"
report_state "after repair, before routing"

legalize $places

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

# The whole design is routed again, globally and then in detail, with the clock tree's rules back
# on and the global route stage's layer adjustments. On the 52be7af route, routing the changed
# nets beside the kept wires stopped at a pin of an unchanged flop on an unchanged net (DRT-1231,
# "does not have access point"), also in a fresh session and with every access point computed
# again, while the same pin had routed from the guides alone.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set restored 0
foreach {name rule} $rules {
    set net [$block findNet $name]
    set ndr [$block findNonDefaultRule $rule]
    if {$net ne "NULL" && $ndr ne "NULL"} {
        $net setNonDefaultRule $ndr
        incr restored
    }
}
puts "eco: non-default rules back on $restored of [dict size $rules] nets"

# The converter outputs' port flops sit beside their pins, but on the 062af3c layout each still
# drove its port buffer through two buffers (a synthesis buffer and one that placement added),
# 0.55 ns in all, and agc_gain missed ghn's budget by 0.11 ns. Repair did not take them out.
set chain [output_chain_buffers {agc_gain* dac_data*}]
puts "eco: [llength $chain] buffers between the converter output flops and their port buffers"
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
legalize $places
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# The global router appears to keep the congestion report's file name as a pointer into the Tcl
# string that gave it: after the stage on commit 6ebb5d0, the electrical round's incremental route
# had written a copy of the report to a file with a garbled name in the checkout. The names are
# therefore held in globals for the whole stage, and the incremental route names its own report.
set ::congestion_report $::stage_dir/reports/5_3_eco_congestion.rpt
set ::electrical_congestion_report $::stage_dir/reports/5_3_eco_electrical_congestion.rpt
proc route_globally {} {
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::congestion_report
    estimate_parasitics -global_routing
    puts "routed globally after [elapsed]"
}
route_globally
report_state "after the first repair, global-route parasitics"

# Second round, on global-route parasitics. The first round sees the new nets that it makes
# without any wire (EST-0027), and sized their drivers for none: on the 062af3c layout a
# clkbuf_1 that it added drove 388 fF with a 7.1 ns slew (av setup -1.27 ns after routing), and
# two repeaters that it put on the scan clock's net (a clkbuf_2 at 381 fF, 3.1 ns slew) broke
# shift removal and hold by 0.51 ns. A second repair on the same routed parasitics did no better
# (-2.55 ns after routing, runs/routing.rst). Every net has a global route now, new ones included,
# and the second round repairs on those, as the global route stage does: a fresh global route
# first (on the routes that incremental routing rebuilt from the stored guides, repair_design
# stopped at a net whose route reached one of its three pins, RSZ-0074), and again after it.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set cells_before [dict size $places]
# In the trial of commit 809822b, nets of 1.4 to 1.6 mm between a buf_16 and one gate (the
# u_template data paths) met the slew limit on global-route parasitics and reached 2.1 to 2.3 ns
# once routed and extracted, and routed setup came out 0.14 ns below its global-route figure.
# Wires are therefore cut at 1 mm, and setup is repaired with a 0.25 ns margin.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
repair_timing -setup -setup_margin 0.25 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75 -max_buffer_percent 5
legalize $places
puts "second repair done after [elapsed]: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
route_globally
set firm [firm_cells]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
hold_firm $firm
check_placement
estimate_parasitics -global_routing
report_state "after the second repair, global-route parasitics"

source $::env(FLOW_DIR)/rc.tcl
set drc_report $stage_dir/reports/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed 42 -droute_end_iter 30 -verbose 1
puts "routed after [elapsed]: [count_markers $drc_report] router markers"

# Antennas are repaired at global route, and up to three rounds here cover what detailed routing
# left (one round left 13 of 189 nets on the 062af3c layout). A round routes incrementally beside
# the kept wires. The detailed router refuses an incremental route while any guide is marked
# congested (DRT-0352), and the second global route marks about 4,000 guides so for a few gcells
# of overflow along the SRAM top edges, which the full detailed route above crossed without a
# marker. Those guides are written again unmarked. Should a round's route stop all the same, its
# diodes are taken out and every wire is put back from the database written before the round.
proc unmark_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} {
                continue
            }
            set box [$guide getBox]
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            set layer [$guide getLayer]
            set via_layer [$guide getViaLayer]
            set jumper [$guide isJumper]
            set term [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            set copy [odb::dbGuide_create $net $layer $via_layer $rect 0]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $term
            incr count
        }
    }
    return $count
}
proc antenna_rounds {limit} {
    global stage_dir drc_report
    set block [ord::get_db_block]
    for {set round 1} {$round <= $limit} {incr round} {
        set antenna_nets [check_antennas]
        if {$antenna_nets == 0} {
            break
        }
        set cells_before [dict create]
        foreach inst [$block getInsts] {
            dict set cells_before [$inst getName] 1
        }
        write_db $stage_dir/5_3_eco_before_antenna_round.odb
        set firm [firm_cells]
        repair_antennas
        hold_firm $firm
        puts "antenna round $round: [unmark_congested_guides] congested guides written again unmarked"
        if {[catch {detailed_route -output_drc $drc_report -or_seed 42 -droute_end_iter 30 -verbose 1} message]} {
            set removed 0
            foreach inst [$block getInsts] {
                if {![dict exists $cells_before [$inst getName]]} {
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            restore_wires $stage_dir/5_3_eco_before_antenna_round.odb
            puts "antenna round $round stopped after [elapsed] ($message), $removed diodes taken out and\
                the wires put back: [check_antennas] antenna nets"
            break
        }
        puts "antenna round $round after [elapsed]: $antenna_nets nets before, [check_antennas] after,\
            [count_markers $drc_report] router markers"
    }
    file delete $stage_dir/5_3_eco_before_antenna_round.odb
    # check_antennas -report_violating_nets is deprecated here and prints only the count; the
    # report file lists each violating net.
    if {[check_antennas -report_file $stage_dir/reports/5_3_eco_antenna_left.rpt] > 0} {
        set names {}
        set report [open $stage_dir/reports/5_3_eco_antenna_left.rpt]
        foreach line [split [read $report] "\n"] {
            if {[regexp {^Net: (\S+)} $line -> name]} {
                lappend names $name
            }
        }
        close $report
        puts "antenna nets left after the rounds: [llength $names]: [join $names { }]"
    }
}
# Nets that the rounds leave get antenna buffers (flow/legalize.tcl): the new buffers are legalized
# beside locked cells, the nets whose pins changed or whose cells moved are routed again in detail
# beside the kept wires, as in an electrical round, and the antenna rounds then run again.
proc antenna_buffer_round {limit} {
    global stage_dir drc_report
    set block [ord::get_db_block]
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
    set rules [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set rules [$net getName] [[$net getNonDefaultRule] getName]
            $net setNonDefaultRule NULL
        }
    }
    global_route -start_incremental -congestion_report_file $::electrical_congestion_report
    incr ::antenna_buffer_rounds
    set count [antenna_buffers $stage_dir/reports/5_3_eco_antenna_buffers_$::antenna_buffer_rounds.rpt]
    legalize $places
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
    puts "antenna buffer round $::antenna_buffer_rounds: $count buffers, [dict size $moved] cells added or moved,\
        $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::electrical_congestion_report
    foreach {name rule} $rules {
        set net [$block findNet $name]
        set ndr [$block findNonDefaultRule $rule]
        if {$net ne "NULL" && $ndr ne "NULL"} {
            $net setNonDefaultRule $ndr
        }
    }
    puts "antenna buffer round $::antenna_buffer_rounds: [unmark_congested_guides] congested guides written again unmarked"
    detailed_route -output_drc $drc_report -or_seed 42 -droute_end_iter 30 -verbose 1
    puts "antenna buffer round $::antenna_buffer_rounds routed after [elapsed]: [count_markers $drc_report] router markers,\
        [check_antennas] antenna nets"
    estimate_parasitics -global_routing
    antenna_rounds $limit
}
set ::antenna_buffer_rounds 0
proc antenna_repair {limit} {
    antenna_rounds $limit
    if {[check_antennas] > 0} {
        antenna_buffer_round $limit
    }
}
antenna_repair 3

# Electrical rounds, on extracted parasitics. The second repair meets the slew and capacitance
# limits on global-route parasitics, but on the layout of commit 3070e08 67 pins were over the slew
# limit and 5 over capacitance once routed and extracted: on test_mode, which the first round's
# timing repair holds at 0 and the second repair_design therefore skipped as a constant, and on
# nets whose routed wire, with the diodes of the antenna rounds, came out longer than their global
# route (up to 1.64 ns, and a buf_2 at 219 fF against its 198.7 fF). A round extracts the routed
# layout, repairs slew and capacitance on those parasitics with test_mode free, repairs setup and
# hold on them, routes the changed nets in detail beside the kept wires and repairs the antennas
# that this leaves. A round also runs when only setup misses: on the layout of commit 540884d,
# which moved with the 83 hold buffers of its shift repair, the rounds met every slew and
# capacitance limit and left av setup at -0.057 ns on extracted parasitics
# (u_mains_phase.threshold[11]), which no repair in the chain saw after global routing. Its route
# must run in this session: on the layout of commit 3070e08, a fresh session's
# incremental route stopped at a pin of an unchanged flop (DRT-1231) and, with the pin access step
# skipped, crashed.
proc electrical_round {round} {
    global stage_dir drc_report
    set block [ord::get_db_block]
    write_db $stage_dir/5_3_eco_before_electrical.odb
    extract_corners 5_3_eco_electrical
    restore_wires $stage_dir/5_3_eco_before_electrical.odb
    file delete $stage_dir/5_3_eco_before_electrical.odb
    # Placement estimates first, and the SPEF over them: the parasitics read from the SPEF stay in
    # place for every net that repair leaves alone, and the nets that it changes or adds get
    # placement estimates. Repair after the antenna rounds' incremental routes stopped at its
    # start (EST-0104, inconsistent parasitics state), with the estimator left on the second
    # repair's global-route source and again with only its source set to placement. A trial
    # session, a global route and an antenna round on the detailed route of commit 3070e08, stopped
    # the same way with the source set alone and passed with this order.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/5_3_eco_electrical_$corner.spef
    }
    set counts [report_state "electrical round $round, extracted parasitics"]
    if {[dict get $counts slew] + [dict get $counts capacitance] == 0 && [dict get $counts setup] >= 0} {
        return 0
    }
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
    set cells_before [dict size $places]
    set rules [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set rules [$net getName] [[$net getNonDefaultRule] getName]
            $net setNonDefaultRule NULL
        }
    }
    global_route -start_incremental -congestion_report_file $::electrical_congestion_report
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0.1 -max_utilization 75
    repair_timing -hold -hold_margin 0.05 -max_utilization 75 -max_buffer_percent 5
    legalize $places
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
    puts "electrical round $round: [expr {[llength [$block getInsts]] - $cells_before}] cells added,\
        [dict size $moved] added, moved or resized, $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::electrical_congestion_report
    foreach {name rule} $rules {
        set net [$block findNet $name]
        set ndr [$block findNonDefaultRule $rule]
        if {$net ne "NULL" && $ndr ne "NULL"} {
            $net setNonDefaultRule $ndr
        }
    }
    puts "electrical round $round: [unmark_congested_guides] congested guides written again unmarked"
    detailed_route -output_drc $drc_report -or_seed 42 -droute_end_iter 30 -verbose 1
    puts "electrical round $round routed after [elapsed]: [count_markers $drc_report] router markers"
    # the antenna rounds run with the estimator on global-route parasitics, as after the full route
    estimate_parasitics -global_routing
    antenna_repair 2
    return 1
}
for {set round 1} {$round <= 2} {incr round} {
    if {![electrical_round $round]} {
        break
    }
}
foreach corner {slow fast} {
    file delete $stage_dir/5_3_eco_electrical_$corner.spef
}
check_antennas -report_file $stage_dir/reports/5_3_eco_antenna.rpt

global_connect
write_db $stage_dir/5_3_eco.odb

# after the edit
extract_corners 5_3_eco_after
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_3_eco_after_$corner.spef
}
report_state "after routing"
puts "eco finished after [elapsed]"
