source $::env(FLOW_DIR)/setup.tcl
read_stage 2_2_scan

# supplies: cells on VPWR/VGND, SRAMs on vccd1/vssd1
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# met1 rails, met4 straps north to south, met5 straps east to west, which are also the supply pins
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings join the met5 straps at every crossing with their met4 sides
define_pdn_grid -name sram -voltage_domains Core -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {5 5 5 5}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply pin on its net, and each net in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/2_3_pdn.odb
