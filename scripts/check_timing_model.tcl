# usage: MODEL=M.lib LIBERTY="CELLS.lib SRAM.lib" NETLIST=N.v SPEF=S.spef SDC=MODE.sdc REPORT=R.txt sta -no_splash -exit scripts/check_timing_model.tcl
set tolerance 0.010

proc fail {message} {
    puts "check_timing_model: FAIL ($message)"
    exit 1
}

foreach name {MODEL LIBERTY NETLIST SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(MODEL) $::env(NETLIST) $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# clocks, loads and port exceptions of the mode
# A generated clock is grouped with the port clock it is derived from, so that port paths into its
# registers stay timed on the flat netlist, where the model has them against the port clock.
set file [open $::env(SDC)]
set sdc_lines [split [read $file] \n]
close $file
set clock_lines {}
set groups {}
set clock_of {}
foreach line $sdc_lines {
    if {[regexp {^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]} $line -> clock port]} {
        lappend clock_lines $line
        dict set groups $clock [list $clock]
        dict set clock_of $port $clock
    }
}
foreach line $sdc_lines {
    if {[regexp {^create_generated_clock\s.*-name\s+(\S+)\s.*-source\s+\[get_ports\s+(\S+)\]} $line -> clock port]} {
        if {![dict exists $clock_of $port]} {
            fail "generated clock $clock has no port clock at $port"
        }
        dict lappend groups [dict get $clock_of $port] $clock
    }
}
if {![llength $clock_lines]} {
    fail "no clock on a port in $::env(SDC)"
}
set load_lines [lsearch -all -inline -regexp $sdc_lines {^set_load\s}]
set port_false_paths [lsearch -all -inline -regexp $sdc_lines {^set_false_path\s+-hold\s+-(from|to)\s+\[get_ports\s}]
set constants {}
foreach line $sdc_lines {
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+(.*)\]\s*$} $line -> ports]} {
        lappend constants {*}[string trim $ports "{}"]
    }
}

# ports, from the netlist's module header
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

proc port_slacks {groups} {
    set skipped [concat [dict keys $::clock_of] $::constants]
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $skipped} {
            continue
        }
        if {[get_property $port direction] eq "output"} {
            lappend outputs $port
            continue
        }
        # an input that drives nothing has no slack of its own
        set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
        if {[$edges has_next]} {
            lappend inputs $port
        }
        $edges finish
    }

    # Each port clock launches every input and captures every output at 0 ns, without uncertainty,
    # and all groups are asynchronous, so that a port's slack is its arc against the period. The
    # model in its wrapper and the flat netlist are measured alike. A virtual clock then times the
    # paths from inputs to outputs.
    set_clock_uncertainty 0 [all_clocks]
    create_clock -name through -period 1000
    set arguments {}
    dict for {clock members} $groups {
        lappend arguments -group [get_clocks $members]
    }
    set_clock_groups -asynchronous -name port_arcs {*}$arguments -group [get_clocks through]

    set slacks {}
    foreach clock [dict keys $groups] {
        set_input_delay 0 -clock [get_clocks $clock] $inputs
        foreach port $inputs {
            foreach check {setup hold} side {max min} {
                foreach edge {rise fall} {
                    dict set slacks "[get_full_name $port] $clock $check $edge" [get_property $port slack_${side}_$edge]
                }
            }
        }
        unset_input_delay -clock [get_clocks $clock] $inputs
        set_output_delay 0 -clock [get_clocks $clock] $outputs
        foreach port $outputs {
            foreach check {late early} side {max min} {
                foreach edge {rise fall} {
                    dict set slacks "[get_full_name $port] $clock $check $edge" [get_property $port slack_${side}_$edge]
                }
            }
        }
        unset_output_delay -clock [get_clocks $clock] $outputs
    }

    set_input_delay 0 -clock [get_clocks through] $inputs
    set_output_delay 0 -clock [get_clocks through] $outputs
    foreach port $outputs {
        foreach check {late early} side {max min} {
            foreach edge {rise fall} {
                dict set slacks "[get_full_name $port] through $check $edge" [get_property $port slack_${side}_$edge]
            }
        }
    }
    return $slacks
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}

# the model, in a wrapper with the netlist's ports
read_liberty $::env(MODEL)
set wrapper [file rootname $::env(REPORT)]_wrapper.v
set file [open $wrapper w]
puts $file "module model_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "$top u_model ([join [lmap name $names {set _ ".$name\($name\)"}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {[catch {link_design model_wrapper} message]} {
    fail "the model does not link in a wrapper with the ports of $top: $message"
}
if {[get_property [get_cells u_model] liberty_cell] eq "NULL"} {
    fail "u_model is not the cell of $::env(MODEL)"
}
foreach port [get_ports *] {
    if {[get_pins -quiet u_model/[get_full_name $port]] eq ""} {
        fail "the model has no pin [get_full_name $port]"
    }
}
foreach line [concat $clock_lines $load_lines $port_false_paths] {
    eval $line
}
# An ideal clock would arrive at the model's clock pins early by the model's own insertion.
set_propagated_clock [all_clocks]
set model_group {}
foreach clock [dict keys $groups] {
    dict set model_group $clock [list $clock]
}
set model [port_slacks $model_group]

# the flat netlist, with the mode's constraints less port delays, derates and maximum delays
# The bounds on asynchronous ports and crossings are dropped because the model has no arc for them
# and the clock groups above stand in for the crossings. Hold false paths on ports stay, as in the
# model.
set flat_sdc [file rootname $::env(REPORT)]_flat.sdc
set file [open $flat_sdc w]
foreach line $sdc_lines {
    if {![regexp {^set_(input|output)_delay\s|^set_timing_derate\s|^set_driving_cell\s|at_mean_arrival|^set_max_delay\s|^set_false_path\s.*-from\s+\[get_clocks\s} $line]} {
        puts $file $line
    }
}
close $file
read_verilog $::env(NETLIST)
link_design $top
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set flat [port_slacks $groups]

# comparison
# An output arc of the model has one table, which write_timing_model takes from the latest path.
# Early output timing is therefore listed against the flat netlist's fastest path and not judged.
set compared 0
set failures {}
set worst 0.0
set worst_key ""
set early 0.0
set early_key ""
set report {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    set flat_slack INF
    set model_slack INF
    if {[dict exists $flat $key]} {
        set flat_slack [dict get $flat $key]
    }
    if {[dict exists $model $key]} {
        set model_slack [dict get $model $key]
    }
    if {$flat_slack eq "INF" && $model_slack eq "INF"} {
        continue
    }
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
        set missing [expr {$model_slack eq "INF" ? "missing from the model" : "in the model but not on the flat netlist"}]
        lappend failures "$key: $missing (flat $flat_slack, model $model_slack)"
        lappend report [format "%-40s %10s %10s  %s" $key $flat_slack $model_slack $missing]
        continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {[lindex $key 2] eq "early"} {
        lappend report [format "%-40s %10.4f %10.4f %+8.4f  not judged" $key $flat_slack $model_slack $difference]
        if {$difference > $early} {
            set early $difference
            set early_key $key
        }
        continue
    }
    incr compared
    lappend report [format "%-40s %10.4f %10.4f %+8.4f" $key $flat_slack $model_slack $difference]
    if {abs($difference) > abs($worst) || $worst_key eq ""} {
        set worst $difference
        set worst_key $key
    }
    if {abs($difference) > $tolerance} {
        lappend failures [format "%s: model %.4f ns against flat %.4f ns" $key $model_slack $flat_slack]
    }
}
set file [open $::env(REPORT) w]
puts $file [format "%-40s %10s %10s %8s" "port clock check edge" flat model difference]
puts $file [join $report \n]
close $file
if {!$compared} {
    fail "no arc was compared"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "check_timing_model: $failure"
    }
    fail "[llength $failures] arcs missing or off by more than $tolerance ns, [file tail $::env(MODEL)]"
}
puts [format "check_timing_model: PASS (%d arcs of %s within %.3f ns of flat timing, worst %+.4f ns at %s;\
    the flat netlist's fastest output path is up to %.3f ns earlier than the model, at %s)" \
    $compared [file tail $::env(MODEL)] $tolerance $worst $worst_key $early $early_key]
