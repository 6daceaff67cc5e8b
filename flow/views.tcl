source $::env(FLOW_DIR)/setup.tcl
read_stage 6_final
set handoff $::env(HANDOFF_DIR)

# abstract
# write_abstract_lef obstructs every occupied layer, met5 too, where the block's only shapes are its
# supply pins. That obstruction is taken out so that the chip's met5 grid can join the straps.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
set file [open $handoff/$top.lef]
set text [read $file]
close $file
regsub {(\n\s*OBS\s*\n(?:.*\n)*?)\s*LAYER met5 ;\n(?:\s*RECT [^\n]*\n)+} $text {\1} text
set file [open $handoff/$top.lef w]
puts -nonewline $file $text
close $file

# netlists
# The netlist without supplies is for timing and simulation and leaves out the cells that have no
# signal pin (tap, fill and decap). The one with supplies keeps every cell, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_pwr.v

# parasitics at each RC corner, from the kit's rules for it
foreach {name extreme} {slow max typical nom fast min} {
    define_process_corner -ext_model_index 0 $name
    extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$extreme.calibre
    write_spef $handoff/${top}_$name.spef
}
