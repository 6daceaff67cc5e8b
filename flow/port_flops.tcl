source $::env(FLOW_DIR)/setup.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# converter port flops to their pins
# Each flop, and any buffer between it and its pin, goes 6 um inside the pin. Detailed placement
# legalizes them there.
set moved 0
foreach port [$block getBTerms] {
    if {![regexp {^(adc_data|dac_data|agc_gain)\[} [$port getName]]} {
        continue
    }
    lassign [$port getFirstPinLocation] found x y
    set net [$port getNet]
    set flop ""
    while {$flop eq "" && $net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[$iterm isOutputSignal] == ([$port getIoType] eq "INPUT")} {
                continue
            }
            $cell setLocation [expr {$x + round(6.0 * $dbu)}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
            if {[regexp {__sdf} $master]} {
                set flop $cell
            } elseif {[regexp {__buf_} $master]} {
                set next [[$cell findITerm [expr {[$port getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
            }
        }
        set net $next
    }
    if {$flop eq ""} {
        error "no port flop at [$port getName]"
    }
    incr moved
}
puts "converter port flops moved to their pins: $moved"

# the sample clock mux beside the converter clock pins, at the west end of the band
set pin_y {}
foreach port {clk_s75 clk_s50} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    lappend pin_y $y
}
set mux_x [expr {[[$block getCoreArea] xMin] + round(20.0 * $dbu)}]
set mux_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {[string match u_clock_mux.* [$inst getName]]} {
        $inst setLocation $mux_x [expr {$mux_y - round(12.0 * $dbu)}]
        incr moved
    }
}
puts "clock mux cells moved to the west end of the band: $moved"

# Synthesis gives the mux's enable logic cells of its own names, which global placement left where
# it had put the mux. Every combinational cell whose outputs reach only mux cells, or cells already
# moved, follows the mux, so that the branch enables reach their latches without long wires.
set mux_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clock_mux.* [$inst getName]]} {
        dict set mux_cells [$inst getName] 1
    }
}
set glue 0
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $mux_cells [$inst getName]] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[llength [[$iterm getNet] getBTerms]]} {
                incr outside
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                    if {![dict exists $mux_cells [[$load getInst] getName]]} {
                        incr outside
                    }
                }
            }
        }
        if {$loads > 0 && $outside == 0} {
            $inst setLocation $mux_x [expr {$mux_y - round(12.0 * $dbu)}]
            dict set mux_cells [$inst getName] 1
            incr glue
        }
    }
}
puts "enable logic cells moved beside the clock mux: $glue"

# Each output's gates stand in a row of their own, each latch beside its NAND and the branch NANDs
# beside the combining NAND, so that the NAND pair sees short, equal wires.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set mux_row_y [expr {$row_origin + ($mux_y - $row_origin) / $row_height * $row_height}]
set row 0
foreach group {tx rx common} {
    set x $mux_x
    set y [expr {$mux_row_y + 2 * $row * $row_height}]
    foreach name [list u_${group}_s75.u_enable u_${group}_s75.u_latch u_${group}_s75.u_nand \
                      u_${group}_s50.u_enable u_${group}_s50.u_latch u_${group}_s50.u_nand \
                      u_${group}_scan.u_enable u_${group}_scan.u_latch u_${group}_scan.u_nand u_combine_$group] {
        set inst [$block findInst u_clock_mux.$name]
        if {$inst eq "NULL"} {
            error "no mux cell u_clock_mux.$name"
        }
        $inst setLocation $x $y
        set x [expr {$x + [[$inst getMaster] getWidth] + round(0.46 * $dbu)}]
    }
    incr row
}

# SRAM port flops beside their pins
# Every flop that drives an SRAM input or samples an SRAM output goes 10 um outside the macro edge
# that holds its pin, so that the net between them stays in the channel or strip. addr1[8:7] sit on
# the port 0 edge, and their flops stay with the rest of port 1 on the east edge.
proc flop_behind {net inward} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] == $inward} {
                continue
            }
            if {[regexp {__sdf} $master]} {
                return [$iterm getInst]
            }
            if {[regexp {__(buf|clkbuf)_} $master]} {
                set next [[[$iterm getInst] findITerm [expr {$inward ? "X" : "A"}]] getNet]
            }
        }
        set net $next
    }
    return ""
}
set moved 0
set offset [expr {round(10.0 * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^clk} $pin]} {
            continue
        }
        set flop [flop_behind $net [$iterm isOutputSignal]]
        if {$flop eq ""} {
            continue
        }
        set place $iterm
        if {[regexp {^addr1\[[78]\]$} $pin]} {
            set place [$macro findITerm {addr1[6]}]
        }
        lassign [$place getAvgXY] found x y
        set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        switch $side {
            0 { set x [expr {[$outline xMin] - $offset - $width}]; set y [expr {$y - $height / 2}] }
            1 { set x [expr {[$outline xMax] + $offset}]; set y [expr {$y - $height / 2}] }
            2 { set y [expr {[$outline yMin] - $offset - $height}]; set x [expr {$x - $width / 2}] }
            3 { set y [expr {[$outline yMax] + $offset}]; set x [expr {$x - $width / 2}] }
        }
        $flop setLocation $x $y
        incr moved
    }
}
puts "SRAM port flops moved beside their pins: $moved"

# read data buffers
# Read data that passes a mux or gate before its capture flop leaves the SRAM through a buffer
# beside the pin. The macro's weak output then drives a few microns, and the long net to the logic
# gets a standard cell driver that repair can size.
set buffered 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2 || [flop_behind $net 1] ne ""} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
        switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$outline xMin] - $offset}] }
            1 { set x [expr {[$outline xMax] + $offset}] }
            2 { set y [expr {[$outline yMin] - $offset}] }
            3 { set y [expr {[$outline yMax] + $offset}] }
        }
        set name "[string map {. _ / _ [ _ ] {}} [$macro getName]_[[$iterm getMTerm] getName]]_buffer"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name $name \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr buffered
    }
}
puts "SRAM read data buffered beside the pins: $buffered"

write_db $stage_dir/3_2_port_flops.odb
