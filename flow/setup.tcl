set_thread_count 4

set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)

# the SRAM timing view is typical only, and a copy of it serves each corner
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_VIEW_DIR)/sram_slow.lib
read_liberty -corner fast $::env(SRAM_VIEW_DIR)/sram_fast.lib

proc read_stage {name} {
    read_db $::env(STAGE_DIR)/$name.odb
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
}

# Any warning while the SDC is read fails the stage, so that a constraint that matches nothing
# cannot pass unseen.
proc read_constraints {mode} {
    utl::teeStringBegin
    read_sdc $::env(CONSTRAINT_DIR)/$mode.sdc
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {![regexp {^\[WARNING [A-Z]+-\d+\]} $line]} {
            continue
        }
        error "$mode.sdc: $line"
    }
    source $::env(FLOW_DIR)/rc.tcl
}
