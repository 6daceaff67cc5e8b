source $::env(FLOW_DIR)/setup.tcl
read_stage 2_3_pdn
read_constraints av

# low target density and no routability inflation, since the macros already spread the logic
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.5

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
        $inst setLocation $mux_x $mux_y
        incr moved
    }
}
puts "clock mux cells moved to the west end of the band: $moved"

write_db $stage_dir/3_1_global_place.odb
