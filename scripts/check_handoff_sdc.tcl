# Reads a hand-off SDC as the chip's top would, around the block's timing model or, where a mode has
# no model (scan shift), around the flat hand-off netlist with its parasitics, at one corner.
# Fails on any warning or error while the SDC is read, on any entry of check_setup (a port without
# an input delay, an unconstrained endpoint, a register with several clocks, a loop) that no
# maximum delay from a pin in the SDC explains, and on a negative setup or hold slack. No derate is applied: the
# chip's own derates come on top.
#
# usage: SDC=handoff.sdc CORNER=ss_100C_1v60 LIBERTY="CELLS.lib SRAM.lib" NETLIST=N.v
#        [MODEL=M.lib | SPEF=S.spef] REPORT=R.txt sta -no_splash -exit scripts/check_handoff_sdc.tcl

proc fail {message} {
    puts "check_handoff_sdc: FAIL ($message)"
    exit 1
}

foreach name {SDC CORNER LIBERTY NETLIST REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set with_model [expr {[info exists ::env(MODEL)] && $::env(MODEL) ne ""}]
if {!$with_model && (![info exists ::env(SPEF)] || $::env(SPEF) eq "")} {
    fail "neither MODEL nor SPEF is set"
}
set files [list $::env(SDC) $::env(NETLIST) {*}$::env(LIBERTY)]
lappend files [expr {$with_model ? $::env(MODEL) : $::env(SPEF)}]
foreach file $files {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}

# the block's ports, from the netlist's module header
set file [open $::env(NETLIST)]
set header ""
while {[gets $file line] >= 0 && ![regexp {^\s*(sky130|wire|assign)} $line]} {
    append header $line \n
}
close $file
if {![regexp {module\s+(\S+)\s*\(} $header -> top]} {
    fail "no module in $::env(NETLIST)"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\S+\s*;} $header]
set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
if {[llength $names] < 2} {
    fail "no ports in the header of $::env(NETLIST)"
}

if {$with_model} {
    read_liberty $::env(MODEL)
    set wrapper [file rootname $::env(REPORT)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module chip_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "$top u_block ([join [lmap name $names {set _ ".$name\($name\)"}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    if {[catch {link_design chip_top} message]} {
        fail "the model does not link in a wrapper with the ports of $top: $message"
    }
    if {[get_property [get_cells u_block] liberty_cell] eq "NULL"} {
        fail "u_block is not the cell of $::env(MODEL)"
    }
    set view "model [file tail $::env(MODEL)]"
} else {
    read_verilog $::env(NETLIST)
    if {[catch {link_design $top} message]} {
        fail "the netlist does not link: $message"
    }
    set view "netlist [file tail $::env(NETLIST)] with [file tail $::env(SPEF)]"
}

# the SDC, as the top reads it, with every message kept
set ::lewisia_dfe_corner $::env(CORNER)
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set messages [sta::redirect_string_end]
if {$failed} {
    fail "reading [file tail $::env(SDC)] at $::env(CORNER) stopped: $message"
}
# A case analysis that the SDC itself sets on a pin against the netlist's tie (the scan branch's
# clock gate in shift) draws OpenSTA's warning that the values differ; that warning is expected
# and reported, and any other fails.
set file [open $::env(SDC)]
set cased_pins {}
foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_pins\s+([^\]]+)\]} $line -> pin]} {
        lappend cased_pins [string trim $pin "{} "]
    }
}
close $file
set complaints {}
set overridden {}
foreach line [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}] {
    if {[regexp {differs from constraint value of \S+ on pin (\S+)\.?$} $line -> pin] && [string trimright $pin .] in $cased_pins} {
        lappend overridden [string trimright $pin .]
    } else {
        lappend complaints $line
    }
}
if {[llength $complaints]} {
    foreach line [lrange $complaints 0 9] {
        puts "check_handoff_sdc: $line"
    }
    fail "[llength $complaints] warnings or errors while reading [file tail $::env(SDC)] at $::env(CORNER)"
}
if {![llength [all_clocks]]} {
    fail "[file tail $::env(SDC)] defines no clock"
}
if {$with_model} {
    set_propagated_clock [all_clocks]
} else {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
}

# every endpoint and port constrained
# An asynchronous or scan input that the SDC bounds only by a maximum delay from its pin, with no
# input delay, is an unclocked start: check_setup lists it as missing an input delay, and around
# the model, whose arcs at that pin are setup checks against a clock, also as an unconstrained
# endpoint. Those entries are expected from the SDC itself and reported; any other entry fails.
set file [open $::env(SDC)]
set bounded {}
foreach line [split [read $file] \n] {
    if {[regexp {^set_max_delay\s.*-from\s+\[get_ports\s+([^\]]+)\]} $line -> pattern]} {
        foreach port [get_ports -quiet [string trim $pattern "{} "]] {
            lappend bounded [get_full_name $port]
        }
    }
}
close $file
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks
set lines [split [string trim [sta::redirect_string_end]] \n]
set unexpected {}
set expected {}
set heading ""
foreach line $lines {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        set port [regsub {^u_block/} $name ""]
        if {$port in $bounded && [regexp {missing set_input_delay|unconstrained endpoints} $heading]} {
            dict lappend expected $heading $port
        } else {
            lappend unexpected "$heading $name"
        }
    } elseif {[string trim $line] ne ""} {
        set heading [string trim $line]
    }
}
if {[llength $unexpected]} {
    foreach line [lrange $unexpected 0 19] {
        puts "check_handoff_sdc: $line"
    }
    fail "check_setup lists [llength $unexpected] entries that no maximum delay from a pin explains, [file tail $::env(SDC)] at $::env(CORNER)"
}
set unclocked [lsort -unique [concat {*}[dict values $expected]]]

# worst slack each way
set results {}
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check path is timed"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend results $check $slack $endpoint
}
sta::redirect_file_begin $::env(REPORT)
puts "hand-off SDC [file tail $::env(SDC)] at $::env(CORNER), read around the $view, no derate"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -fields {slew cap input_pins} -digits 3
sta::redirect_file_end

set negative {}
foreach {check slack endpoint} $results {
    if {$slack < 0} {
        lappend negative [format "%s %.3f ns at %s" $check $slack $endpoint]
    }
}
if {[llength $negative]} {
    fail "[join $negative {, }] with [file tail $::env(SDC)] at $::env(CORNER)"
}
lassign $results - setup setup_end - hold hold_end
set note "every port and endpoint constrained"
if {[llength $overridden]} {
    set note "case analysis set against the tie at [join [lsort -unique $overridden] { }], $note"
}
if {[llength $unclocked]} {
    set note "$note except [llength $unclocked] inputs bounded only by a maximum delay\
        from the pin ([join $unclocked { }]), which check_setup lists as unclocked"
}
puts [format "check_handoff_sdc: PASS (%s at %s around the %s: no warning while reading, %s;\
    worst setup %+.3f ns at %s, worst hold %+.3f ns at %s)" \
    [file tail $::env(SDC)] $::env(CORNER) $view $note $setup $setup_end $hold $hold_end]
