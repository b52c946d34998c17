# Scan flip-flops

source [file join [file dirname [info script]] common.tcl]
load_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]

# Replace every plain flip-flop by its scan twin, keeping name, place and connections
# The kit names each twin by an s before the plain cell's name (dfrtp_2, sdfrtp_2), and the
# twin has the same pins plus SCD and SCE, which stay open until the chains are stitched.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> plain]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$plain]
    if {$twin eq "NULL"} {
        stage_fail "[$master getName] of [$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            stage_fail "[$twin getName] has no pin $pin"
        }
        $iterm connect $net
    }
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    dict incr swapped [$twin getName]
}

set total 0
dict for {cell count} $swapped {
    puts [format "scan: %6d %s" $count $cell]
    incr total $count
}
puts "scan: $total flip-flops replaced"

# Join the supply pins of the new cells
global_connect

save_stage 3_scan_swap
