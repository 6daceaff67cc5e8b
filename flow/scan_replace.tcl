source $::env(FLOW_DIR)/setup.tcl
read_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Every flop becomes its mux-D scan twin of the same drive, with the same clock, reset, data and output
# nets. SCE takes scan_en; SCD stays open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind size]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$twin eq "NULL"} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr kinds "$master_name -> [$twin getName]"
    incr swapped
}
dict for {kind count} $kinds {
    puts [format "%6d %s" $count $kind]
}
puts "scan flops: $swapped"

# none left behind
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

write_db $stage_dir/2_2_scan.odb
