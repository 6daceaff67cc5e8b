source $::env(FLOW_DIR)/setup.tcl
read_stage 3_5_place
read_constraints av

# Sign-off holds scan_en and test_mode by case analysis in each mode. The trees are built with them
# free, so that no branch of the mux hides a sink from the tracing below.
unset_case_analysis [get_ports {scan_en test_mode}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
repair_clock_inverters

# tree settings
# Every stage of the clk_samp trees is a clkinv_16 that drives at most 0.2 pF. Loads are estimated
# from pin capacitance and a Steiner estimate of the wire, at met3's 0.215 fF/um above the leaves,
# which is what the placement estimate takes for clock nets, and at 0.19 fF/um for leaf nets, most
# of which are routed on met1 and met2. Stages are filled to 0.18 pF, which leaves room for the
# estimate's error. Leaves are filled to 0.125 pF, for the clock pin slew limit at tt: on the
# release 2.0 build of commit 30664e0, leaves filled to 0.175 pF came to 0.18 to 0.20 pF extracted,
# where a clkinv_16 alone rises in 124 to 137 ps at tt, and the leaf's wire added up to 34 ps more
# at the far pins (161.66 ps at the worst pin). At 0.125 pF the placement estimate at tt gives at
# most 104 ps at any leaf pin on that build's placement, which leaves 46 ps for the estimate's
# error and the routed wire.
set stage_cell clkinv_16
set leaf_load 0.125
set stage_load 0.180
set leaf_cap_per_um 0.190e-3
set upper_cap_per_um 0.215e-3
# Leaf nets are routed as signals, mostly on met2 at 0.89 ohm/um. On the build of commit d721cd4
# leaves drawn 850 um from their loads gave 150 to 250 ps at the far clock pins at tt. A leaf
# driver stays within 300 um of every load, detours included, which keeps its wire's own rise near
# 100 ps. The levels above run on the wide rule on met3 and met4 and have no such limit.
set leaf_reach 300.0
set max_fanout 3
set strip_width 100.0

proc master {name} {
    return [$::db findMaster sky130_fd_sc_hd__$name]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# input capacitance in pF of a sink pin at the slow corner
set pin_caps {}
proc pin_cap {iterm} {
    set inst [$iterm getInst]
    set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_caps $key]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict set ::pin_caps $key [get_property [$pin liberty_port] capacitance]
    }
    return [dict get $::pin_caps $key]
}

# wire estimate in um over a driver and its loads
proc steiner_length {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    return [expr {($width + $height) * max(1.0, 0.35 * sqrt([llength $points]))}]
}

# Clock nets are routed on met3 and met4, and the SRAMs' obstructions reach met4, so a wire from a
# driver to a load beyond a macro goes round it. On the trial build's global route, stage
# clk_samp_rx_2_1 above the detector bank reached a leaf at the template row round two macros and
# carried 0.304 pF against its estimate of 0.18 pF. The detour of one wire is twice the distance
# from its horizontal extent to the nearer side of a keep-out that spans that extent and lies
# across its vertical run (and the same turned through a right angle): every L or Z shaped route
# between the two points then crosses the macro. Macros stacked in a column share one detour.
proc detour {x0 y0 x1 y1} {
    set x_low [expr {min($x0, $x1)}]
    set x_high [expr {max($x0, $x1)}]
    set y_low [expr {min($y0, $y1)}]
    set y_high [expr {max($y0, $y1)}]
    set vertical 0
    set horizontal 0
    foreach box $::keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x_low && $bx1 > $x_high && $by0 < $y_high && $by1 > $y_low} {
            set vertical [expr {max($vertical, 2 * min($x_low - $bx0, $bx1 - $x_high))}]
        }
        if {$by0 < $y_low && $by1 > $y_high && $bx0 < $x_high && $bx1 > $x_low} {
            set horizontal [expr {max($horizontal, 2 * min($y_low - $by0, $by1 - $y_high))}]
        }
    }
    return [expr {($vertical + $horizontal) / double($::dbu)}]
}

# the point where a cell meant for (x, y) is placed: the nearest one outside the macros' keep-outs
proc outside_macros {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set best ""
            foreach move [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
                set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$move]
                }
            }
            lassign $best distance x y
        }
    }
    return [list $x $y]
}

# load in pF of a driver at (x, y) on a cluster of {iterm x y cap} entries: pins, the Steiner
# estimate, and the longest detour round a macro from the driver to one of the loads
proc net_load {x y cluster cap_per_um} {
    lassign [outside_macros $x $y] x y
    set load 0.0
    set longest 0.0
    set points [list [list $x $y]]
    foreach entry $cluster {
        lassign $entry iterm load_x load_y cap
        # an SRAM clock pin lies on its macro's edge, inside the keep-out
        lassign [outside_macros $load_x $load_y] load_x load_y
        set load [expr {$load + $cap}]
        set longest [expr {max($longest, [detour $x $y $load_x $load_y])}]
        lappend points [list $load_x $load_y]
    }
    return [expr {$load + ([steiner_length $points] + $longest) * $cap_per_um}]
}

# longest Manhattan run in um from a driver at (x, y) to one of a cluster's loads, with its detour
proc reach {x y cluster} {
    lassign [outside_macros $x $y] x y
    set longest 0.0
    foreach entry $cluster {
        lassign $entry iterm load_x load_y
        lassign [outside_macros $load_x $load_y] load_x load_y
        set run [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($::dbu) + [detour $x $y $load_x $load_y]}]
        set longest [expr {max($longest, $run)}]
    }
    return $longest
}

proc fits {x y cluster limit cap_per_um} {
    return [expr {[net_load $x $y $cluster $cap_per_um] <= $limit && [reach $x $y $cluster] <= $::reach_limit}]
}

# The driver of a cluster starts at the cluster's middle and moves towards the goal (the middle of
# the band, or the mux for a last level of one stage) as far as its load allows. Every stage is
# then loaded near the limit, near or far, which balances the paths by stage length rather than by
# delay cells. Below level 5, a cluster that reaches the middle of the band with load to spare goes
# on towards the mux: on the tree stage of the detour estimate, stages piled at the middle of the
# band carried 0.04 to 0.15 pF, and the TX sinks below them came 0.39 ns ahead of the latest TX
# sink. Levels 5 and 6 stay at the middle of the band, so that their stages meet where the trunk
# stage can reach them all: with level 5 drawn on as well, the common tree's last level had a stage
# beside the mux and one 400 um away, and its trunk came to 0.23 pF with the port branch. With the
# leaves held within their reach, the TX tree's two last stages drawn towards the mux ended 460 um
# apart and loaded its trunk with 0.206 pF.
proc middle {cluster} {
    set x 0.0
    set y 0.0
    foreach entry $cluster {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    return [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
}

# The farthest point from (x, y) towards (goal_x, goal_y), in 64 steps, at which a driver stays
# within its limits, and whether it is the goal. The detours make the load jump where the line
# passes a macro, so the steps are tried from the goal back rather than by bisection, which left a
# stage south of the detector bank where it started, with 0.055 pF.
proc toward {x y goal_x goal_y cluster limit cap_per_um} {
    for {set step 64} {$step > 0} {incr step -1} {
        set point_x [expr {$x + $step / 64.0 * ($goal_x - $x)}]
        set point_y [expr {$y + $step / 64.0 * ($goal_y - $y)}]
        if {[fits $point_x $point_y $cluster $limit $cap_per_um]} {
            return [list $point_x $point_y [expr {$step == 64}]]
        }
    }
    return [list $x $y 0]
}

proc driver_point {cluster goal limit cap_per_um {beyond ""}} {
    lassign [middle $cluster] x y
    if {![fits $x $y $cluster $limit $cap_per_um]} {
        return ""
    }
    if {$goal eq ""} {
        return [list $x $y]
    }
    lassign [toward $x $y {*}$goal $cluster $limit $cap_per_um] x y reached
    if {!$reached || $beyond eq ""} {
        return [list $x $y]
    }
    # a cluster that reaches the goal with load to spare goes on towards the next goal
    lassign [toward $x $y {*}$beyond $cluster $limit $cap_per_um] x y
    return [list $x $y]
}

# leaves
# Sinks are taken in a serpentine through vertical strips and cut into clusters as each one
# reaches the leaf load, so that leaves are filled rather than halved.
proc leaf_clusters {entries} {
    set strip [expr {round($::strip_width * $::dbu)}]
    set keyed {}
    foreach entry $entries {
        set column [expr {[lindex $entry 1] / $strip}]
        set y [lindex $entry 2]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $entry]
    }
    set clusters {}
    set cluster {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set entry [lindex $item 2]
        set trial [concat $cluster [list $entry]]
        set x 0.0
        set y 0.0
        foreach member $trial {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set count [llength $trial]
        if {[llength $cluster] && ![fits [expr {$x / $count}] [expr {$y / $count}] $trial $::leaf_load $::leaf_cap_per_um]} {
            lappend clusters $cluster
            set cluster [list $entry]
        } else {
            set cluster $trial
        }
    }
    if {[llength $cluster]} {
        lappend clusters $cluster
    }
    return $clusters
}

# levels above the leaves
# Nodes are taken from the farthest from the goal, and each joins its nearest free neighbours, up
# to the fanout, while a driver for them stays within the stage load.
proc level_clusters {nodes goal} {
    lassign $goal goal_x goal_y
    set order {}
    foreach node $nodes {
        lappend order [list [expr {abs([lindex $node 1] - $goal_x) + abs([lindex $node 2] - $goal_y)}] $node]
    }
    set free {}
    set index 0
    foreach item [lsort -real -decreasing -index 0 $order] {
        dict set free $index [lindex $item 1]
        incr index
    }
    set clusters {}
    foreach seed [lsort -integer [dict keys $free]] {
        if {![dict exists $free $seed]} {
            continue
        }
        set node [dict get $free $seed]
        dict unset free $seed
        set cluster [list $node]
        set near {}
        dict for {key other} $free {
            lappend near [list [expr {abs([lindex $other 1] - [lindex $node 1]) + abs([lindex $other 2] - [lindex $node 2])}] $key]
        }
        foreach item [lsort -real -index 0 $near] {
            if {[llength $cluster] >= $::max_fanout} {
                break
            }
            set key [lindex $item 1]
            set trial [concat $cluster [list [dict get $free $key]]]
            if {[fits {*}[middle $trial] $trial $::stage_load $::upper_cap_per_um]} {
                set cluster $trial
                dict unset free $key
            }
        }
        lappend clusters $cluster
    }
    return $clusters
}

# A cell placed at a cluster's middle can fall inside an SRAM. It is moved to the nearest point
# outside the macro's keep-out instead.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round(6.0 * $dbu)}]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc place_outside_macros {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {round($x - $width / 2)}]
    set y [expr {round($y - $height / 2)}]
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - $width}] $y] [list $x1 $y] [list $x [expr {$y0 - $height}]] [list $x $y1]]
            set best ""
            foreach move $moves {
                set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$move]
                }
            }
            lassign $best distance x y
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_stage {cell name x y} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    place_outside_macros $inst $x $y
    return $inst
}

proc drive {inst iterms} {
    set net [[$inst findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc input_entry {inst} {
    set input [$inst findITerm A]
    lassign [location $input] x y
    return [list $input $x $y [pin_cap $input]]
}

# sinks of each mux output
set groups {tx rx common}
foreach group $groups {
    set combine [$block findInst u_clock_mux.u_combine_$group]
    if {$combine eq "NULL"} {
        error "no combining gate u_clock_mux.u_combine_$group"
    }
    set net [[$combine findITerm Y] getNet]
    set entries {}
    set port_entries {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [location $iterm] x y
        set entry [list $iterm $x $y [pin_cap $iterm]]
        if {$group eq "common" && [regexp {^(adc_q|dac_q|gain_q)\\?\[\d+\\?\]} [[$iterm getInst] getName]]} {
            lappend port_entries $entry
        } else {
            lappend entries $entry
        }
    }
    dict set sinks $group $entries
    dict set combines $group $combine
    puts "clk_samp $group: [llength $entries] sinks"
}
if {[llength $port_entries] != 30} {
    error "expected 30 converter port flops on the common output, found [llength $port_entries]"
}

# goals: the middle of the band over the channel between the macro columns, and the mux
set west_macro [[$block findInst u_txbuf0.u_macro] getBBox]
set east_macro [[$block findInst u_txbuf1.u_macro] getBBox]
set south_macro [[$block findInst u_delay.u_macro] getBBox]
set band_goal [list [expr {([$west_macro xMax] + [$east_macro xMin]) / 2.0}] [expr {([$south_macro yMax] + [$west_macro yMin]) / 2.0}]]
lassign [location [[$block findInst u_clock_mux.u_combine_common] findITerm Y]] mux_x mux_y
set mux_goal [list $mux_x $mux_y]

# Six levels of clkinv_16 hang below each trunk stage: the leaves, four levels drawn to the middle
# of the band, and a last one at the middle of the band, or drawn to the mux if it is one stage. With the small inverter and the trunk stage, every
# path has eight inversions after its combining NAND. Each SRAM clock pin has a leaf of its own,
# since the two pins of a macro lie over 1 mm apart.
set levels 6
foreach group $groups {
    set clusters {}
    set entries {}
    foreach entry [dict get $sinks $group] {
        if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} {
            lappend clusters [list $entry]
        } else {
            lappend entries $entry
        }
    }
    set reach_limit $leaf_reach
    set clusters [concat $clusters [leaf_clusters $entries]]
    set limit $leaf_load
    set cap_per_um $leaf_cap_per_um
    for {set level 1} {$level <= $levels} {incr level} {
        set goal [expr {$level == $levels ? $mux_goal : $band_goal}]
        if {$level > 1} {
            set clusters [level_clusters $nodes $goal]
        }
        set draw_goal [expr {$level == $levels && [llength $clusters] == 1 ? $mux_goal : $band_goal}]
        set nodes {}
        set index 0
        set largest 0.0
        set farthest 0.0
        foreach cluster $clusters {
            set point [driver_point $cluster $draw_goal $limit $cap_per_um [expr {$level < $levels - 1 ? $mux_goal : ""}]]
            if {$point eq ""} {
                lassign [lindex $cluster 0] iterm
                error "clk_samp $group level $level: no driver point within $limit pF for [llength $cluster] loads near [[$iterm getInst] getName]"
            }
            set load [net_load {*}$point $cluster $cap_per_um]
            set largest [expr {max($largest, $load)}]
            set farthest [expr {max($farthest, [reach {*}$point $cluster])}]
            set inst [add_stage $stage_cell clk_samp_${group}_${level}_$index {*}$point]
            if {$level >= 4} {
                lassign [$inst getLocation] stage_x stage_y
                puts [format "  clk_samp_%s_%d_%d at (%.0f, %.0f) um, %d loads, estimated %.3f pF" $group $level $index \
                    [expr {$stage_x / double($dbu)}] [expr {$stage_y / double($dbu)}] [llength $cluster] $load]
            }
            drive $inst [lmap entry $cluster {lindex $entry 0}]
            lappend nodes [input_entry $inst]
            incr index
        }
        puts [format "clk_samp %s level %d: %d of %s, largest estimated load %.3f pF, longest reach %.0f um" $group $level $index $stage_cell $largest $farthest]
        set limit $stage_load
        set cap_per_um $upper_cap_per_um
        set reach_limit 1e9
    }
    dict set tops $group $nodes
}

# trunk stages
# An inverter beside each combining NAND drives the trunk stage, which drives the last level. A
# clkinv_4 there gave a high phase of 6.595 ns at ss, and a clkinv_8 6.594 ns at global route on the
# build of commit 5a7095a: every pair of clkinv_16 stages loses a few picoseconds of the high phase
# at ss, because their falling outputs are the slower ones. The inverter is a clkinv_16. Its 0.04 pF
# of input slows the combining NAND's fall, which ends the high phase, by about 25 ps more than its
# rise, and at the tree stage the high phase came to 6.670 ns and the low phase to 6.613 ns at ss.
set drive_cell clkinv_16
# The trunk stage stands beside the small inverter unless its loads are too far for 0.18 pF from
# there; it is then drawn from its loads towards the mux as far as its load allows, and the small
# inverter drives the rest of the way. With the detours round the macros in the estimate, the RX
# tree's last level has two stages, which a trunk beside the mux would drive with 0.23 pF.
# The converter port flops hang on a branch of the common group's small inverter: six clkinv_16
# stages that zigzag beside the flops, each driving one step of wire, and a leaf over the flops, so
# that their clock has the same eight inversions as the tree and arrives a little ahead of the
# latest sink. With the smaller leaves the common tree's last level has two stages, and a trunk
# that also drove the branch came to 0.257 pF on the placement of commit 30664e0; the branch
# therefore takes the trunk's place below the small inverter. With 400 um steps the port flops
# were the earliest sinks at the tree stage (2.371 ns at ss, skew 0.470 ns); 440 um brings them to
# 2.427 ns and the skew to 0.414 ns.
set port_step 440.0
set port_x 0.0
set port_y 0.0
foreach entry $port_entries {
    set port_x [expr {$port_x + [lindex $entry 1]}]
    set port_y [expr {$port_y + [lindex $entry 2]}]
}
set port_x [expr {$port_x / 30}]
set port_y [expr {$port_y / 30}]
foreach group $groups {
    set combine [dict get $combines $group]
    lassign [location [$combine findITerm Y]] combine_x combine_y
    set small [add_stage $drive_cell clk_samp_${group}_drive [expr {$combine_x + 4.0 * $dbu}] $combine_y]
    [$small findITerm A] connect [[$combine findITerm Y] getNet]
    set loads [dict get $tops $group]
    set small_loads {}
    if {$group eq "common"} {
        set driver $small
        for {set stage 1} {$stage <= 6} {incr stage} {
            set x [expr {$port_x + ($stage % 2) * $port_step * $dbu}]
            set inst [add_stage $stage_cell clk_samp_port_$stage $x [expr {$port_y + 10.0 * $dbu}]]
            if {$driver eq $small} {
                lappend small_loads [input_entry $inst]
            }
            drive $driver [list [$inst findITerm A]]
            set driver $inst
        }
        set leaf [add_stage $stage_cell clk_samp_port $port_x $port_y]
        drive $driver [list [$leaf findITerm A]]
        drive $leaf [lmap entry $port_entries {lindex $entry 0}]
    }
    # the first point from beside the small inverter towards the middle of the loads where the
    # trunk's load is within the fill, or else the point of least load on that line
    set beside_x [expr {$combine_x + 10.0 * $dbu}]
    set middle_x 0.0
    set middle_y 0.0
    foreach entry $loads {
        set middle_x [expr {$middle_x + [lindex $entry 1] / double([llength $loads])}]
        set middle_y [expr {$middle_y + [lindex $entry 2] / double([llength $loads])}]
    }
    set point ""
    set least ""
    for {set step 0} {$step <= 50} {incr step} {
        set fraction [expr {$step / 50.0}]
        set trial [list [expr {$beside_x + $fraction * ($middle_x - $beside_x)}] [expr {$combine_y + $fraction * ($middle_y - $combine_y)}]]
        set load [net_load {*}$trial $loads $upper_cap_per_um]
        if {$load <= $stage_load} {
            set point $trial
            break
        }
        if {$least eq "" || $load < [lindex $least 0]} {
            set least [list $load {*}$trial]
        }
    }
    if {$point eq ""} {
        set point [lrange $least 1 2]
    }
    set trunk [add_stage $stage_cell clk_samp_${group}_trunk {*}$point]
    drive $small [list [$trunk findITerm A]]
    drive $trunk [lmap entry $loads {lindex $entry 0}]
    lassign [location [$trunk findITerm Y]] trunk_x trunk_y
    set load [net_load $trunk_x $trunk_y $loads $upper_cap_per_um]
    set small_load [net_load {*}[location [$small findITerm Y]] [concat [list [input_entry $trunk]] $small_loads] $upper_cap_per_um]
    puts [format "clk_samp %s trunk stage at (%.0f, %.0f) um: %d loads, estimated %.3f pF; its %s drives %.3f pF" \
        $group [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}] [llength $loads] $load $drive_cell $small_load]
    if {$load > 0.2} {
        error "clk_samp $group: the trunk stage's estimated load $load pF is over 0.2 pF"
    }
    if {$small_load > 0.2} {
        error "clk_samp $group: the $drive_cell's estimated load $small_load pF is over 0.2 pF"
    }
}
puts "converter port flops on their own branch: 30, six stages and a leaf"
global_connect

# The trunk stages, the port branch and the levels above the leaves run at twice the width and
# spacing on met3 and met4, which halves their resistance and keeps neighbours off these long nets.
create_ndr -name clk_trunk \
    -width {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1} \
    -spacing {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1}
set wide 0
foreach net [$block getNets] {
    if {[regexp {^clk_samp_(\w+_(drive|trunk|[2-9]_\d+)|port_\d)$} [$net getName]]} {
        assign_ndr -ndr clk_trunk -net [$net getName]
        incr wide
    }
}
puts "clk_samp nets on the wide rule: $wide"

# The scan clock's port buffer (a clkbuf_16 beside its pin on the south edge) drove one net of about
# 3.9 mm up to the test muxes at the PHY and host roots and west to the sample clock mux, and on the
# layout of commit 3070e08 that net reached 1.70 ns of slew at the sample clock mux. With the
# repeater left to the ECO stage, the three scan branch NANDs of the mux differed by up to 0.9 ns
# between early and late arrival at ff, and shift repair put 4,044 hold buffers on the scan hops.
# The repeater is put here instead, at the point where the net branches: straight above the port
# buffer, level with the middle one of its ten loads (four test muxes, and the latch and NAND of
# each output's scan branch).
#
# On the release 2.0 trial build's detailed route the repeater's net still carried 0.93 ns of slew
# at ss to the mux, 1.6 mm away (580 ps at tt at the scan branch latches): the scan clock's nets
# were signal nets, so the router was free to take met1 and met2. They are clock nets now, on the
# clock layers and the wide rule, and the repeater drives two stages: a clkbuf_8 beside the mux for
# its eight pins and a clkbuf_8 between the PHY and host roots' test muxes. Both branches have the
# same three buffers, so the difference between their arrivals is still that of the two branch
# wires alone.
proc scan_clock_repeater {} {
    set block [ord::get_db_block]
    set port_buffer ""
    foreach iterm [[[$block findBTerm clk_scan] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    set net ""
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set loads {}
    set mux_loads {}
    set root_loads {}
    set rows {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match "*diode*" [[[$iterm getInst] getMaster] getName]]} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend loads $pin
            if {[string match u_clock_mux.* $pin]} {
                lappend mux_loads $iterm
            } else {
                lappend root_loads $iterm
            }
            lappend rows [lindex [[$iterm getInst] getLocation] 1]
        }
    }
    if {[llength $loads] != 10 || [llength $mux_loads] != 8} {
        error "cts: the scan clock's port buffer [$port_buffer getName] drives [llength $loads] loads, not the four test muxes and the three scan branch latches and NANDs: $loads"
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [lindex [$port_buffer getLocation] 0]
    set y [lindex [lsort -integer $rows] 5]
    # the mux's latches and NANDs are kept from repair, which also bars a buffer ahead of them
    set kept [get_cells {u_clock_mux.u_*_scan.u_latch u_clock_mux.u_*_scan.u_nand}]
    unset_dont_touch $kept
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$net getName] -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_scan_repeater
    puts "cts: scan clock repeater at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um for $loads"
    foreach {name branch} [list clk_scan_mux $mux_loads clk_scan_roots $root_loads] {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $branch {
            lassign [location $iterm] pin_x pin_y
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set branch_net [[lindex $branch 0] getNet]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$branch_net getName] -load_pins [get_pins $pins] \
            -location [list [expr {$sum_x / [llength $branch] / $dbu + 6.0}] [expr {$sum_y / [llength $branch] / $dbu}]] \
            -buffer_name $name
        puts "cts: scan clock stage $name for $pins"
    }
    set_dont_touch $kept
    # every net from the pin to the loads is a clock net; the long ones take the wide rule
    set port_net [[$block findBTerm clk_scan] getNet]
    set scan_nets [list $port_net $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set repeater_net [$output getNet]
                }
            }
        }
    }
    lappend scan_nets $repeater_net
    foreach iterm [$repeater_net getITerms] {
        if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend scan_nets [$output getNet]
                }
            }
        }
    }
    foreach scan_net $scan_nets {
        $scan_net setSigType CLOCK
    }
    assign_ndr -ndr clk_trunk -net [$net getName]
    assign_ndr -ndr clk_trunk -net [$repeater_net getName]
    puts "cts: scan clock nets [lmap scan_net $scan_nets {$scan_net getName}] on the clock layers, the middle two on the wide rule"
}
scan_clock_repeater

# The host clock's port buffer drives about 1.5 mm to the host root's test mux, on the wide rule too.
foreach iterm [[[$block findBTerm clk_host] getNet] getITerms] {
    if {[string match clk_host_input* [[$iterm getInst] getName]]} {
        set host_net [[[$iterm getInst] findITerm X] getNet]
        assign_ndr -ndr clk_trunk -net [$host_net getName]
        puts "cts: host clock net [$host_net getName] on the wide rule"
    }
}

# PHY and host clocks
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets {clk_phy_root clk_host_root} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60 -distance_between_buffers 350 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The tree builder can leave a register on a net that also drives its own tree buffers. On the
# release 2.0 build of commit 30664e0, u_rx_fifo.read_count[0] hung on the clk_phy tree's first
# level beside seven leaf buffers and a balancing load, whose clkbuf_16 rose in 152 ps at tt into
# 0.14 pF, and its clock pin rose in 156 ps, against the 150 ps limit at tt. Such a register moves
# to the leaf net whose driver is nearest; it then has the same number of buffers as the rest.
proc move_upper_sinks {root} {
    set block [ord::get_db_block]
    set leaves {}
    set moves {}
    foreach net [$block getNets] {
        if {![string match "clknet_*_$root" [$net getName]]} {
            continue
        }
        set stages 0
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match "clkbuf_*_$root" $name]} {
                incr stages
            } elseif {![string match "clkload*" $name]} {
                lappend sinks $iterm
            }
        }
        if {$stages == 0 && [llength $sinks]} {
            lappend leaves [list $net {*}[location $driver]]
        } elseif {$stages && [llength $sinks]} {
            lappend moves {*}$sinks
        }
    }
    if {![llength $leaves]} {
        error "cts: no leaf nets found in the $root tree"
    }
    foreach iterm $moves {
        lassign [location $iterm] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        set from [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [lindex $best 1]
        puts [format "cts: %s/%s moved from %s to leaf net %s, %.0f um from its driver" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $from [[lindex $best 1] getName] [expr {[lindex $best 0] / double($::dbu)}]]
    }
    puts "cts: $root tree: [llength $leaves] leaf nets, [llength $moves] registers moved from upper levels"
}
move_upper_sinks clk_phy_root
move_upper_sinks clk_host_root

# legalize the tree cells, then hold them where they stand
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_samp_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $stage_dir/4_1_cts.odb
