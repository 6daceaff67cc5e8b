set_thread_count 4

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)

# one corner only, because with several loaded the models mix their clock latencies
read_liberty $::env(CELL_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(STAGE_DIR)/6_final.odb

# The parasitics are read after the SDC, since a load set after them would be timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# mean arrival of each budget clock at its port registers, the reference of the port budgets, and
# of clk_samp, whose insertion the models carry inside their arcs
set file [open $::env(MODE_SDC)]
set clocks {}
foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} [read $file]] {
    lappend clocks $clock
}
close $file
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend clocks [get_name $clock]
    }
}
set file [open $::env(ARRIVAL) w]
foreach clock [lsort -unique $clocks] {
    puts $file [format "dict set port_register_arrival %s %s %.3f" $corner $clock [mean_clock_arrival $clock]]
}
close $file

# write_timing_model gives no arc to a register on a generated clock. Without clk_samp the mux's
# case analysis passes the converter clock on to the same registers. The model takes no derate, and
# the chip applies its own to the model's arcs.
# The parasitics are read again because write_timing_model sweeps the output loads, and OpenSTA
# times a new load wrongly on parasitics that were timed before.
if {[info exists ::env(MODEL)]} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
    read_spef $::env(SPEF)
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(MODEL)
}
