source $::env(FLOW_DIR)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $stage_dir/1_synth.v
link_design $top
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline was fixed at RTL freeze, when the synthesized cells and the nine macros filled 45% of
# the core: a 2,055 x 3,288 um die (1.6:1) with a 10 um margin. Later RTL changes keep it.
set die_width 2055.0
set die_height 3288.0
set margin 10.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "outline: die %.1f x %.1f um, cells %.0f um2 and macros %.0f um2 fill %.2f%% of the core" \
    $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macro banks
# Two columns of SRAMs stand 100 um from the west core edge and 160 um apart. A 2 x 2 transmit bank
# hangs from the top and the detector bank with the template below its east column stands on the
# bottom, each 60 um from the core edge and from each other. About 450 nets run from the rows behind
# the near detector row to the band, and with 60 um side channels they overflowed global routing
# over the bank. The wider channels and the template beside the east strip carry them. Rows facing
# the band turn port 0 and clk0 towards it (R0 above, MX below). Each far macro is turned so that
# its farther clock pin comes to the channel between the rows: the west column repeats the near
# row's orientation and the east column mirrors it. No SRAM clock pin then lies more than 2.2 mm
# from the clock root in the middle channel.
# Top edges sit 0.8 um above a multiple of 6.9 um, which routes cleanly on sky130hd.
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel 60.0
set west_channel 100.0
set middle_channel 160.0
set template_column 1
set site 0.46
set column_x [list [expr {$core_left + $west_channel}]]
lappend column_x [expr {$core_left + $site * ceil(($west_channel + $middle_channel + $sram_width) / $site)}]

proc top_at_or_below {limit} {
    return [expr {6.9 * floor(($limit - 0.8) / 6.9) + 0.8}]
}
proc top_at_or_above {limit} {
    return [expr {6.9 * ceil(($limit - 0.8) / 6.9) + 0.8}]
}

set tx_far_top [top_at_or_below [expr {$core_top - $channel}]]
set tx_near_top [top_at_or_below [expr {$tx_far_top - $sram_height - $channel}]]
set template_top [top_at_or_above [expr {$core_bottom + $channel + $sram_height}]]
set det_far_top [top_at_or_above [expr {$template_top + $channel + $sram_height}]]
set det_near_top [top_at_or_above [expr {$det_far_top + $channel + $sram_height}]]
set band_bottom [expr {$det_near_top}]
set band_top [expr {$tx_near_top - $sram_height}]
puts [format "band: %.1f to %.1f um (%.1f um tall)" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

set placement {
    u_txbuf0   0 tx_near_top  R0
    u_txbuf1   1 tx_near_top  R0
    u_txbuf2   0 tx_far_top   R0
    u_txbuf3   1 tx_far_top   MX
    u_delay    0 det_near_top MX
    u_prod0    1 det_near_top MX
    u_prod1    0 det_far_top  MX
    u_prod2    1 det_far_top  R0
    u_template $template_column template_top R0
}
set placement [subst -nocommands $placement]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^(u_\w+)[./]u_macro$} $name -> wrapper] || [set row [lsearch -exact $placement $wrapper]] < 0} {
        error "macro $name has no place in the floorplan"
    }
    lassign [lrange $placement $row+1 $row+3] column top_name orientation
    set x [lindex $column_x $column]
    set y [expr {[set $top_name] - $sram_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $wrapper
}
if {[llength $placed] != 9} {
    error "expected nine SRAM macros, found [llength $placed]: $placed"
}

# legality: inside the core, no overlap
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] leaves the core"
        }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro [$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# keep-outs beside the banks
# Soft blockages cover every part of the core outside the band that no macro takes, so that the
# global placer keeps all logic in the band. With 40 um of each channel open, it filled the channels
# of the detector bank and the strip under the template with matched filter logic, whose nets to the
# band then crossed the macros and took the first global route to 6,564 of overflow. Port flops,
# read buffers and clock gates are put beside their SRAM pins by later stages.
set column_edges {}
foreach x [lrange $column_x 0 1] {
    lappend column_edges [expr {round($x * $dbu)}] [expr {round(($x + $sram_width) * $dbu)}]
}
lassign $column_edges west0 west1 east0 east1
set left [$core xMin]
set right [$core xMax]
set keepouts {}
foreach {y0 y1} [list [$core yMin] [expr {round($band_bottom * $dbu)}] [expr {round($band_top * $dbu)}] [$core yMax]] {
    lappend keepouts [list $left $y0 $west0 $y1] [list $west1 $y0 $east0 $y1] [list $east1 $y0 $right $y1]
    foreach {x0 x1} $column_edges {
        set taken {}
        foreach other $boxes {
            lassign $other name bx0 by0 bx1 by1
            if {abs($bx0 - $x0) < 2 && $by1 > $y0 && $by0 < $y1} {
                lappend taken [list $by0 $by1]
            }
        }
        set free $y0
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval by0 by1
            if {$by0 > $free} {
                lappend keepouts [list $x0 $free $x1 $by0]
            }
            set free $by1
        }
        if {$free < $y1} {
            lappend keepouts [list $x0 $free $x1 $y1]
        }
    }
}
foreach box $keepouts {
    [odb::dbBlockage_create $block {*}$box] setSoft
}
puts "keep-outs beside the banks: [llength $keepouts]"

# pins
# Converter pins face the west end of the band and PHY pins its east end. The register port sits on
# the north edge above the east side strip, and scan on the south edge below it.
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set side_left [expr {$east1 / double($dbu) + $channel}]
set west_pins [get_ports {adc_* dac_* agc_* clk_s75 clk_s50 rst_samp_n}]
set east_pins [get_ports {tx_* rx_* clk_phy rst_phy_n}]
set north_pins [get_ports {reg_* clk_host rst_host_n mains_zc rate_sel}]
set south_pins [get_ports {clk_scan test_mode scan_en scan_in* scan_out*}]
set all_pins [concat $west_pins $east_pins $north_pins $south_pins]
if {[llength $all_pins] != [llength [get_ports *]]} {
    error "[expr {[llength [get_ports *]] - [llength $all_pins]}] ports have no edge"
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.1f-%.1f" [expr {$band_middle - 200}] [expr {$band_middle + 200}]]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.1f-%.1f" [expr {$band_middle - 200}] [expr {$band_middle + 200}]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.1f-%.1f" $side_left [expr {$core_right - 20}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.1f-%.1f" $side_left [expr {$core_right - 20}]]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# 5 um keep-out around every macro: no rows there, and a hard blockage for the global placer
set keep_out 5.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($keep_out * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $keep_out -halo_width_y $keep_out

write_db $stage_dir/2_1_floorplan.odb
