source $::env(FLOW_DIR)/setup.tcl
read_stage 3_2_port_flops

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# clock domain of a flop
# The clock is traced back through gates, buffers and the test muxes' functional inputs to a port or
# to the sample clock mux. Inverters count towards the active edge.
proc clock_domain {inst} {
    if {[dict exists $::domain_of [$inst getName]]} {
        return [dict get $::domain_of [$inst getName]]
    }
    set iterm [$inst findITerm CLK]
    set edge rising
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
        set edge falling
    }
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            if {$port eq ""} {
                error "the clock of [$inst getName] has no driver"
            }
            set root [$port getName]
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^u_clock_mux\.u_combine_(tx|rx|common)$} [$cell getName]]} {
            set root clk_samp
            break
        }
        switch -regexp -- $master {
            {__sdlclkp_|__dlclkp_} { set input CLK }
            {__mux2_} { set input A0 }
            {__(clk)?inv_} { set input A; set edge [expr {$edge eq "rising" ? "falling" : "rising"}] }
            {__(clk)?buf_} { set input A }
            default { error "cannot trace the clock of [$inst getName] through $master" }
        }
        set net [[$cell findITerm $input] getNet]
    }
    dict set ::domain_of [$inst getName] [list $root $edge]
    return [list $root $edge]
}
set domain_of {}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# flops by domain, each domain in a serpentine order over 200 um wide vertical strips
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        dict lappend flops [clock_domain $inst] $inst
    }
}
set strip [expr {200 * $dbu}]
set domains {}
dict for {domain members} $flops {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    lappend domains [list $domain [llength $ordered] $ordered]
}

# A flop whose output feeds nothing but the data input of one other flop on the same clock net is
# followed by that flop. Every synchronizer's first stage then feeds only its second stage, and a chain
# never ends on a first stage.
proc follower {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [llength [$q getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {$next eq $inst || [[$load getMTerm] getName] ne "D" || ![regexp {^sky130_fd_sc_hd__sdf} [[$next getMaster] getName]]} {
        return ""
    }
    if {[clock_domain $next] ne [clock_domain $inst]} {
        return ""
    }
    return $next
}
set next_of {}
set led {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]] && [set next [follower $inst]] ne ""} {
        dict set next_of [$inst getName] $next
        dict set led [$next getName] 1
    }
}

# A chain never ends on a flop that feeds the data input of another flop on its clock, which a
# synchronizer's first stage does.
proc feeds_flop {inst} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [regexp {__sdf} [[[$iterm getInst] getMaster] getName]]
                && [clock_domain [$iterm getInst]] eq [clock_domain $inst]} {
            return 1
        }
    }
    return 0
}

# The small domains come first, falling-edge ones ahead of rising-edge ones, and clk_samp last, so that
# every chain ends on a clk_samp flop, which av and ghn time up to scan_out.
set sequence {}
set linked {}
set taken {}
set order {}
foreach wanted {falling rising} {
    foreach entry [lsort -integer -increasing -index 1 $domains] {
        if {[lindex $entry 0 1] eq $wanted} {
            lappend order $entry
        }
    }
}
foreach entry $order {
    lassign $entry domain count members
    # Each domain's part of the order ends on a flop that feeds no other flop of it, so that a chain
    # never leaves a domain through a lockup latch from a synchronizer's first stage.
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {![feeds_flop $inst] && ![dict exists $led [$inst getName]]} {
            set members [concat [lreplace $members $index $index] [list $inst]]
            break
        }
    }
    foreach inst $members {
        if {[dict exists $led [$inst getName]]} {
            continue
        }
        while {$inst ne "" && ![dict exists $taken [$inst getName]]} {
            dict set taken [$inst getName] 1
            lappend sequence $inst
            set name [$inst getName]
            set inst [expr {[dict exists $next_of $name] ? [dict get $next_of $name] : ""}]
            if {$inst ne ""} {
                dict set linked $name 1
            }
        }
    }
}

set total [llength $sequence]

# the last chain ends on a flop that feeds no flop, taken from the end of the order
for {set index [expr {$total - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $sequence $index]
    if {![feeds_flop $inst] && ![dict exists $led [$inst getName]] && ![dict exists $linked [$inst getName]]} {
        set sequence [concat [lreplace $sequence $index $index] [list $inst]]
        break
    }
}
if {$total != [dict size $domain_of]} {
    error "[expr {[dict size $domain_of] - $total}] scan flops were left out of the order"
}
puts "scan flops: $total in [llength $domains] clock domains"
foreach entry $order {
    puts [format "  %6d %s" [lindex $entry 1] [lindex $entry 0]]
}

# chain ends
# Every chain ends on a flop that feeds no flop, and the ends are chosen together among those within
# 60 flops of the even shares, so that the longest and shortest chains stay close. Ends taken one at
# a time, each the nearest to its share, left chains of 952 to 962 flops on CI's placement of
# commit 8622a97, where long delay-line runs lay across two of the shares.
set share [expr {double($total) / $chains}]
set window 60
set best [dict create 0 [list 0.0 {}]]
for {set chain 1} {$chain <= $chains} {incr chain} {
    set ideal [expr {round($chain * $share)}]
    set candidates {}
    if {$chain == $chains} {
        lappend candidates $total
    } else {
        for {set position [expr {max(1, $ideal - $window)}]} {$position <= min($total - 1, $ideal + $window)} {incr position} {
            if {![feeds_flop [lindex $sequence [expr {$position - 1}]]]} {
                lappend candidates $position
            }
        }
    }
    set next [dict create]
    foreach position $candidates {
        dict for {previous entry} $best {
            lassign $entry cost path
            if {$previous >= $position} {
                continue
            }
            set cost [expr {max($cost, abs($position - $previous - $share))}]
            if {![dict exists $next $position] || $cost < [lindex [dict get $next $position] 0]} {
                dict set next $position [list $cost [concat $path [list $position]]]
            }
        }
    }
    if {[dict size $next] == 0} {
        error "no end for scan chain [expr {$chain - 1}] within $window flops of its share"
    }
    set best $next
}
set ends [lindex [dict get $best $total] 1]

# stitch
set lockups 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [lindex $ends $chain]
    set members [lrange $sequence $start $end-1]
    set start $end

    set previous ""
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set domain [clock_domain $inst]
        # A lockup latch on the launching clock holds the bit for half a cycle where the chain
        # changes domain, which covers the skew between the two clock trees. A falling-edge flop
        # ahead of a rising-edge one already gives that half cycle, and a latch there would open
        # on the capturing edge.
        set half_cycle [expr {$previous ne "" && [lindex [clock_domain $previous] 1] eq "falling" && [lindex $domain 1] eq "rising"}]
        if {$previous ne "" && $domain ne [clock_domain $previous] && !$half_cycle} {
            set rising [expr {[lindex [clock_domain $previous] 1] eq "rising"}]
            set latch_master [$db findMaster [expr {$rising ? "sky130_fd_sc_hd__dlxtn_1" : "sky130_fd_sc_hd__dlxtp_1"}]]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
            [$latch findITerm D] connect $net
            set clock_pin [expr {[$previous findITerm CLK] eq "NULL" ? "CLK_N" : "CLK"}]
            [$latch findITerm [expr {$rising ? "GATE_N" : "GATE"}]] connect [[$previous findITerm $clock_pin] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        set previous $inst
    }

    # scan_out leaves its tie and takes the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy $cell
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    puts [format "chain %d: %d flops" $chain [llength $members]]
}
puts "lockup latches: $lockups"
global_connect

write_db $stage_dir/3_3_scan_stitch.odb
