source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(CHECK_STAGE)
set mode $::env(MODE)
read_constraints $mode

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [utl::redirectStringEnd]

# one finding a line: the kind of finding, then the pin or object
file mkdir $stage_dir/checks
set findings [open $stage_dir/checks/$mode.txt.new w]
set kind ""
foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (?:an? |\d+ )?(.*?)\.?$} $line -> heading]} {
        set kind [string map {" " _ / _} $heading]
    } elseif {[regexp {^\s+(\S.*)$} $line -> item] && $kind ne ""} {
        puts $findings "$kind $item"
    }
}
close $findings
file rename -force $stage_dir/checks/$mode.txt.new $stage_dir/checks/$mode.txt
