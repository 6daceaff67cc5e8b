# Holds the reason for the shift constraints' hold exception on the functional D inputs of the scan
# flops: with the shift constraints read, the timer's own constant propagation must give logic 1 at
# the SCE pin of every scan flop (sky130_fd_sc_hd__sdf*, whose next state is SCD while SCE is 1, so
# that D is not selected). Fails on a database without scan flops, and on any SCE that is 0, X or
# left to switch.
#
# usage: MODE=shift CHECK_STAGE=3_3_scan_stitch [SDC=file.sdc] openroad -no_splash -no_init -exit scripts/check_scan_enable.tcl
#        (FLOW_DIR, STAGE_DIR and CONSTRAINT_DIR as the Makefile exports them; SDC replaces the mode's file)

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(CHECK_STAGE)
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    read_sdc $::env(SDC)
    set source $::env(SDC)
} else {
    read_constraints $::env(MODE)
    set source $::env(CONSTRAINT_DIR)/$::env(MODE).sdc
}

# the same query as the shift constraints' exception, counted against the database's own masters
set flops 0
set failing {}
foreach cell [get_cells * -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] {
    incr flops
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
    if {[llength $pin] != 1} {
        lappend failing "[get_full_name $cell] ([get_property $cell ref_name] has no SCE pin)"
        continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "1"} {
        lappend failing "[get_full_name $pin] = $value"
    }
}
set in_database 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr in_database
    }
}
if {$in_database != $flops} {
    puts "check_scan_enable: FAIL (the database has $in_database scan flops, the timer's query found $flops)"
    exit 1
}

if {$flops == 0} {
    puts "check_scan_enable: FAIL (no scan flops in $::env(CHECK_STAGE))"
    exit 1
}
if {[llength $failing]} {
    foreach item [lrange $failing 0 19] {
        puts "  $item"
    }
    puts "check_scan_enable: FAIL ([llength $failing] of $flops scan flops without SCE at 1 under $source)"
    exit 1
}
puts "check_scan_enable: PASS ($flops scan flops, every SCE at 1 under $source)"
