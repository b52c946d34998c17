# Taps and power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan
source $out_dir/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap the wells, in the rows beside the memories too
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Join every supply pin to its net
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

# Core grid: met1 rails, met4 straps up and met5 straps across the whole L
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Memory grid: the met5 straps that cross a memory reach its met4 supply pins
define_pdn_grid -name memories -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen -dont_add_pins

# Make supply pins where the met5 straps end at the west, east and notch-west edges
# The block is fed only at these points, so the sign-off drop analysis sees the real feeds.
set tolerance [expr {round(0.01 * $dbu)}]
set length [expr {round($supply_pin_length * $dbu)}]
set west_x [expr {round($west * $dbu)}]
set east_x [expr {round($die_width * $dbu)}]
set notch_edge_x [expr {round($notch_x * $dbu)}]
set notch_edge_y [expr {round($notch_y * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]
set feed_record [open $out_dir/supply_pins.txt w]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    # Gather the met5 straps of the net, one extent for each track
    set straps [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} {
                continue
            }
            set key [list [$box yMin] [$box yMax]]
            if {[dict exists $straps $key]} {
                lassign [dict get $straps $key] x0 x1 wire
                dict set straps $key [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] $wire]
            } else {
                dict set straps $key [list [$box xMin] [$box xMax] $swire]
            }
        }
    }

    set count 0
    dict for {key extent} $straps {
        lassign $key y0 y1
        lassign $extent x_start x_end swire

        # Carry the straps of the north-west block on to the notch's west edge
        # The grid stops them at their last met4 crossing, short of the edge.
        if {$y0 >= $notch_edge_y && $x_end < $notch_edge_x} {
            odb::dbSBox_create $swire $met5 $x_end $y0 $notch_edge_x $y1 STRIPE
            set x_end $notch_edge_x
        }

        set ends {}
        if {abs($x_start - $west_x) <= $tolerance} {
            lappend ends $west_x [expr {$west_x + $length}] west
        }
        if {abs($x_end - $east_x) <= $tolerance} {
            lappend ends [expr {$east_x - $length}] $east_x east
        }
        if {abs($x_end - $notch_edge_x) <= $tolerance && $y0 >= $notch_edge_y} {
            lappend ends [expr {$notch_edge_x - $length}] $notch_edge_x notch_west
        }
        foreach {x0 x1 edge} $ends {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $met5 $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            puts $feed_record [format "%s %s %.3f %.3f" $net_name $edge [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
            incr count
        }
    }
    if {$count == 0} {
        stage_fail "no met5 strap of $net_name reaches an edge"
    }
    puts "power: $count supply pins on $net_name"
}
close $feed_record

# Every supply net is whole, and every memory is joined to it
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        stage_fail "the $net_name grid is not connected: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

save_stage 2_power
