# The clock mux and the converter port flops are held FIRM from detailed placement on. A FIRM
# cell that repair resized keeps its place where its new outline overlaps only cells that are
# locked for legalization, and those beside it are freed to make room. On the build of commit
# d721cd4 a resized port flop was legalized like a new cell and moved 40 um from its pin. A FIRM
# cell that would overlap a fixed one or leave the core is legalized with the new cells, as on the
# build of commit 97fafbd, where resized FIRM mux gates overlapped their locked neighbours.
proc make_room {places locked} {
    set block [ord::get_db_block]
    set movable [dict create]
    foreach inst $locked {
        dict set movable [$inst getName] 1
    }
    set core [$block getCoreArea]
    set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set released {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" || ![dict exists $places $name]
            || [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set blocked [expr {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]}]
        set freed {}
        foreach other [$block getInsts] {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] <= [$box xMin] - $margin || [$other_box xMin] >= [$box xMax] + $margin
                || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            set overlap [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
            set status [$other getPlacementStatus]
            if {[dict exists $movable [$other getName]]} {
                lappend freed $other
            } elseif {$overlap && ($status in {FIRM FIXED COVER LOCKED} || [[$other getMaster] isBlock])} {
                set blocked 1
            }
        }
        if {$blocked} {
            $inst setPlacementStatus PLACED
            lappend released $inst
            puts "legalize: [$inst getName] resized, legalized with the new cells"
        } else {
            foreach other $freed {
                $other setPlacementStatus PLACED
            }
            puts "legalize: [$inst getName] resized in place, [llength $freed] neighbours freed"
        }
    }
    return $released
}

# Unchanged cells are locked while the new and resized ones are legalized, so that no wire
# moves that the repair did not ask for.
proc legalize {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set released [make_room $places $locked]
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
    detailed_placement
    foreach inst $released {
        $inst setPlacementStatus FIRM
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The antenna diodes of global routing sit against some tie cells inside their padding, so the
    # check here is for legality only.
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
    check_placement -verbose
}

# Antenna repair frees the gates of the nets it repairs after legalizing its diodes, FIRM or not,
# so the FIRM cells are held again after it.
proc firm_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc hold_firm {cells} {
    set freed 0
    foreach inst $cells {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
            incr freed
        }
    }
    puts "FIRM again after antenna repair: $freed of [llength $cells] cells"
}

# Antenna buffers. repair_antennas mends a net with jumpers and diodes, but a long wire that ends at
# one small gate needs more diode area than fits beside it: a gate of 0.126 um2 under 1.4 mm of met4
# needs about 90 diodes. Each gate pin that check_antennas still finds over the limit gets a buffer
# with a large input beside it (buf_16, 1.485 um2; clkbuf_16, 0.852 um2, on a clock net), which takes
# the long wire and drives the gate over a short stub. Returns the number of buffers inserted.
proc antenna_buffers {report} {
    set block [ord::get_db_block]
    check_antennas -report_file $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set loads [dict create]
    set net ""
    set pin ""
    set master ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            continue
        }
        if {[string match "*(VIOLATED)*" $line] && $pin ne "" && $master ne "sky130_fd_sc_hd__diode_2"} {
            if {![dict exists $loads $net] || $pin ni [dict get $loads $net]} {
                dict lappend loads $net $pin
            }
        }
    }
    set count 0
    dict for {net pins} $loads {
        set db_net [$block findNet $net]
        if {$db_net eq "NULL"} {
            error "antenna buffers: no net $net in the database"
        }
        set cell sky130_fd_sc_hd__buf_16
        if {[$db_net getSigType] eq "CLOCK"} {
            set cell sky130_fd_sc_hd__clkbuf_16
        }
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                error "antenna buffers: no pin $pin in the database"
            }
            # The buffer is made in the database: insert_buffer stopped with a floating-point
            # exception in the detailed placer (Opendp::pointOffMacro) when called in the ECO stage.
            set box [$iterm getBBox]
            while {[$block findInst antenna_buffer_$::antenna_buffer_count] ne "NULL"
                   || [$block findNet antenna_net_$::antenna_buffer_count] ne "NULL"} {
                incr ::antenna_buffer_count
            }
            set name antenna_buffer_$::antenna_buffer_count
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set stub [odb::dbNet_create $block antenna_net_$::antenna_buffer_count]
            $stub setSigType [$db_net getSigType]
            $iterm disconnect
            $iterm connect $stub
            [$buffer findITerm A] connect $db_net
            [$buffer findITerm X] connect $stub
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $buffer setPlacementStatus PLACED
            incr ::antenna_buffer_count
            incr count
            puts "antenna buffer: $cell before $pin on $net"
        }
    }
    global_connect
    puts "antenna buffers: $count inserted on [dict size $loads] nets"
    return $count
}
set ::antenna_buffer_count 0
