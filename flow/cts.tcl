source $::env(FLOW_DIR)/setup.tcl
read_stage 3_5_place
read_constraints av

# Sign-off holds scan_en and test_mode by case analysis in each mode. The tree is built with them
# free, so that the clock gates' test enables do not hide a branch from the tree builder.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates to the leaves
# Each block's clock gate is cloned once for every cluster of at most 16 of its sinks within 60 um
# (half perimeter), and the clone goes to the cluster's middle. The tree then reaches gated and free
# registers alike, and the gates' own outputs need no tree.
set cluster_size 16
set cluster_span [expr {round(60.0 * $dbu)}]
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
# The converter port flops hang on a branch of their own, so that their clock arrives early enough
# for the converter output budget. A buffer at the mux output drives the branch, so the NAND sees
# two short loads, and a second one at the flops' middle drives them.
set sample_net [[[$block findInst u_clock_mux.u_combine] findITerm Y] getNet]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set branch_buffer [odb::dbInst_create $block $branch_master clk_samp_branch]
set branch_net [odb::dbNet_create $block clk_samp_branch_out]
$branch_net setSigType CLOCK
set port_buffer [odb::dbInst_create $block $branch_master clk_samp_port]
set port_net [odb::dbNet_create $block clk_samp_port]
$port_net setSigType CLOCK
[$branch_buffer findITerm A] connect $sample_net
[$branch_buffer findITerm X] connect $branch_net
[$port_buffer findITerm A] connect $branch_net
[$port_buffer findITerm X] connect $port_net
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
$port_buffer setLocation [expr {$port_x / $port_flops}] [expr {$port_y / $port_flops}]
$port_buffer setPlacementStatus PLACED
lassign [[[$block findInst u_clock_mux.u_combine] findITerm Y] getAvgXY] found x y
$branch_buffer setLocation [expr {$x + round(4.0 * $dbu)}] [expr {$y - [$branch_master getHeight]}]
$branch_buffer setPlacementStatus PLACED
puts "converter port flops on their own branch: $port_flops"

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

# A root buffer beside the mux keeps the NAND's own load to a short wire.
set combine [$block findInst u_clock_mux.u_combine]
set sample_net [[$combine findITerm Y] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_samp_root]
set root_net [odb::dbNet_create $block clk_samp_root]
$root_net setSigType CLOCK
foreach iterm [$sample_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_buffer} {
        $iterm disconnect
        $iterm connect $root_net
    }
}
[$root_buffer findITerm A] connect $sample_net
[$root_buffer findITerm X] connect $root_net
lassign [[$combine findITerm Y] getAvgXY] found x y
$root_buffer setLocation [expr {$x + round(4.0 * $dbu)}] $y
$root_buffer setPlacementStatus PLACED
global_connect

# sample clock tree
# The tree builder's binary tree put ten buffer levels between the mux and the gates and moved the
# root buffer to the middle of the die. This tree is built from the gates up instead: each level
# groups its sinks into clusters of at most a given count and span (half perimeter), with one
# clkbuf_16 in the middle of each, and the root buffer beside the mux drives the last level.
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set level 0
foreach {size span} {30 1200 6 2400 6 100000} {
    incr level
    set inputs {}
    set index 0
    foreach cluster [split_sinks $sinks $size [expr {round($span * $dbu)}]] {
        set name "clk_samp_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $tree_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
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
        $buffer setLocation [expr {$x / $count - [$tree_master getWidth] / 2}] [expr {$y / $count - [$tree_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "sample clock tree level $level: $index buffers"
    set sinks $inputs
}
global_connect

# PHY and host clocks
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets {clk_phy_root clk_host_root} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60 -distance_between_buffers 350 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# legalize the tree buffers, with the root buffer beside the mux
detailed_placement
$root_buffer setPlacementStatus FIRM
$port_buffer setPlacementStatus FIRM
$branch_buffer setPlacementStatus FIRM
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $stage_dir/4_1_cts.odb
