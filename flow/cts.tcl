source $::env(FLOW_DIR)/setup.tcl
read_stage 3_5_place
read_constraints av

# Sign-off holds scan_en and test_mode by case analysis in each mode. The tree is built with them
# free, so that the clock gates' test enables do not hide a branch from the tree builder.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
repair_clock_inverters

# clock gates to the leaves
# Each block's clock gate is cloned once for every cluster of at most 12 of its sinks within 50 um
# (half perimeter), and the clone goes to the cluster's middle. The tree then reaches gated and free
# registers alike, and the gates' own outputs need no tree. Such a cluster loads a gate with at most
# about 40 fF, which keeps its rising slew under 0.14 ns at the typical corner. With 16 sinks within
# 60 um it reached 0.153 ns, over the limit of 0.15 ns.
set cluster_size 12
set cluster_span [expr {round(50.0 * $dbu)}]
proc split_sinks {sinks size {span ""}} {
    if {$span eq ""} {
        set span $::cluster_span
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span || [llength $sinks] == 1} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend keyed [list $sink $x $y]
    }
    set sorted {}
    foreach entry [lsort -integer -index $axis $keyed] {
        lappend sorted [lindex $entry 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $size $span] [split_sinks [lrange $sorted $half end] $size $span]]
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

set clones 0
foreach gate [$block getInsts] {
    if {![regexp {^cg_\w+\.u_cell$} [$gate getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set clusters [split_sinks $sinks $cluster_size]
    set master [$gate getMaster]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block $master "[$gate getName]_$index"]
            foreach pin {CLK GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_$index"]
            [$cell findITerm GCLK] connect $net
            foreach sink $cluster {
                $sink disconnect
                $sink connect $net
            }
            incr clones
        }
        set x 0
        set y 0
        foreach sink $cluster {
            lassign [$sink getAvgXY] found sx sy
            incr x $sx
            incr y $sy
        }
        set count [llength $cluster]
        $cell setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        incr index
    }
}
puts "clock gate clones: $clones"

# converter port branch
# The converter port flops hang on a branch of their own from the NAND, two inverters with delay
# cells between them, so that their clock arrives at the early edge of the skew window. An inverter
# beside the NAND keeps the NAND's load short, and the second one drives the flops from their middle.
set combine [$block findInst u_clock_mux.u_combine]
set sample_net [[$combine findITerm Y] getNet]
lassign [[$combine findITerm Y] getAvgXY] found combine_x combine_y
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4] clk_samp_branch]
set branch_net [odb::dbNet_create $block clk_samp_branch_out]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $sample_net
[$branch_buffer findITerm Y] connect $branch_net
$branch_buffer setLocation [expr {$combine_x + round(4.0 * $dbu)}] [expr {$combine_y - [[$branch_buffer getMaster] getHeight]}]
$branch_buffer setPlacementStatus PLACED

set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] clk_samp_port]
set port_net [odb::dbNet_create $block clk_samp_port]
$port_net setSigType CLOCK
[$port_buffer findITerm Y] connect $port_net
set port_flops 0
set port_x 0
set port_y 0
foreach iterm [$sample_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(adc_q|dac_q|gain_q)\\?\[\d+\\?\]} [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $port_net
        lassign [$iterm getAvgXY] found x y
        incr port_x $x
        incr port_y $y
        incr port_flops
    }
}
if {$port_flops != 30} {
    error "expected 30 converter port flops on the sample clock, found $port_flops"
}
set port_x [expr {$port_x / $port_flops}]
set port_y [expr {$port_y / $port_flops}]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED

# Delay cells between the two inverters stand beside the second one, so that the long net is driven
# by the branch inverter and each delay cell drives only a few microns.
set port_delay_cells 1
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set driver_net $branch_net
for {set index 0} {$index < $port_delay_cells} {incr index} {
    set delay [odb::dbInst_create $block $delay_master clk_samp_port_delay_$index]
    set net [odb::dbNet_create $block clk_samp_port_delay_$index]
    $net setSigType CLOCK
    [$delay findITerm A] connect $driver_net
    [$delay findITerm X] connect $net
    $delay setLocation [expr {$port_x + round((8.0 + 6.0 * $index) * $dbu)}] $port_y
    $delay setPlacementStatus PLACED
    set driver_net $net
}
[$port_buffer findITerm A] connect $driver_net
puts "converter port flops on their own branch: $port_flops, $port_delay_cells delay cells"

# The free registers of the sample clock get gates too, held open by a tie cell beside each, so
# that every sink of the tree is a gate and the tree balances one kind of sink.
set free {}
foreach iterm [$sample_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^cg_\w+\.u_cell} [[$iterm getInst] getName]] && [$iterm getInst] ne $branch_buffer} {
        lappend free $iterm
    }
}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set index 0
foreach cluster [split_sinks $free $cluster_size] {
    set cell [odb::dbInst_create $block $gate_master "cg_free_$index"]
    set tie [odb::dbInst_create $block $tie_master "cg_free_${index}_tie"]
    set high [odb::dbNet_create $block "cg_free_${index}_high"]
    set low [odb::dbNet_create $block "cg_free_${index}_low"]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    [$cell findITerm GATE] connect $high
    [$cell findITerm SCE] connect $low
    [$cell findITerm CLK] connect $sample_net
    set net [odb::dbNet_create $block "cg_free_${index}_clk"]
    [$cell findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $cluster {
        lassign [$sink getAvgXY] found sx sy
        incr x $sx
        incr y $sy
        $sink disconnect
        $sink connect $net
    }
    set count [llength $cluster]
    set x [expr {$x / $count - [$gate_master getWidth] / 2}]
    set y [expr {$y / $count - [$gate_master getHeight] / 2}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $tie setLocation [expr {$x - [$tie_master getWidth]}] $y
    $tie setPlacementStatus PLACED
    incr index
}
puts "gates held open for free registers: $index"
global_connect

# trunk and root
# A driver abutting the NAND drives the trunk to the root, which stands over the channel between the
# macro columns in the middle of the band. The levels below are listed from the gates up: cell,
# largest cluster and largest span (half perimeter, um). Five inverting levels and the root make
# six inversions on every path, so the driver is a buffer. The trials behind these figures are in
# the clock tree record.
set driver_cell clkbuf_16
set root_cell clkinv_16
set levels {
    clkinv_16 24 250
    clkinv_16 4 700
    clkinv_16 4 1500
    clkinv_16 3 100000
    clkinv_16 3 100000
}
set inverters 0
foreach cell [concat $driver_cell $root_cell [lmap {cell size span} $levels {set cell}]] {
    if {[string match *inv* $cell]} {
        incr inverters
    }
}
if {$inverters % 2} {
    error "the clk_samp tree has $inverters inverters on each path, an odd count"
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

set driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$driver_cell] clk_samp_driver]
set trunk_net [odb::dbNet_create $block clk_samp_trunk]
$trunk_net setSigType CLOCK
[$driver findITerm A] connect $sample_net
[output_pin $driver] connect $trunk_net
$driver setLocation [expr {$combine_x + round(4.0 * $dbu)}] $combine_y
$driver setPlacementStatus PLACED

set west_macro [[$block findInst u_txbuf0.u_macro] getBBox]
set east_macro [[$block findInst u_txbuf1.u_macro] getBBox]
set south_macro [[$block findInst u_delay.u_macro] getBBox]
set root_x [expr {([$west_macro xMax] + [$east_macro xMin]) / 2}]
set root_y [expr {([$south_macro yMax] + [$west_macro yMin]) / 2}]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__$root_cell]
set root_buffer [odb::dbInst_create $block $root_master clk_samp_root]
set root_net [odb::dbNet_create $block clk_samp_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $trunk_net
[output_pin $root_buffer] connect $root_net
$root_buffer setLocation [expr {$root_x - [$root_master getWidth] / 2}] [expr {$root_y - [$root_master getHeight] / 2}]
$root_buffer setPlacementStatus PLACED
puts [format "clk_samp root at (%.1f, %.1f) um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# levels below the root
# Built from the gates up: each level groups its sinks into clusters, with one cell in the middle of
# each. The last level's cells hang on the root.
set sinks {}
foreach iterm [$sample_net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && $cell ne $branch_buffer && $cell ne $driver} {
        lappend sinks $iterm
    }
}
set level 0
foreach {cell size span} $levels {
    incr level
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    set inputs {}
    set index 0
    foreach cluster [split_sinks $sinks $size [expr {round($span * $dbu)}]] {
        set name "clk_samp_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [output_pin $buffer] connect $net
        [$buffer findITerm A] connect $root_net
        set x 0
        set y 0
        foreach sink $cluster {
            lassign [$sink getAvgXY] found sx sy
            incr x $sx
            incr y $sy
            $sink disconnect
            $sink connect $net
        }
        set count [llength $cluster]
        place_outside_macros $buffer [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "sample clock tree level $level: $index of $cell"
    set sinks $inputs
}
global_connect

# The trunk, the root's net and every level above the gates' own run at twice the width and
# spacing on met3 and met4, which halves their resistance and keeps neighbours off these long nets.
create_ndr -name clk_trunk \
    -width {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1} \
    -spacing {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1}
set wide 0
foreach net [$block getNets] {
    if {[regexp {^clk_samp_(trunk|root|tree_([2-9]|\d\d)_\d+_out)$} [$net getName]]} {
        assign_ndr -ndr clk_trunk -net [$net getName]
        incr wide
    }
}
puts "clk_samp nets on the wide rule: $wide"

# PHY and host clocks
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets {clk_phy_root clk_host_root} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60 -distance_between_buffers 350 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# legalize the tree cells, then hold the trunk, root and port branch where they stand
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_samp_(driver|root|branch|port)} [$inst getName]]} {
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
