# Global route, timing repair and antenna repair

source [file join [file dirname [info script]] routing.tcl]
load_corners 7_clock_tree

read_tree_constraints
set_wire_values
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Move the supply straps that end on a memory pin
# A met4 strap that the grid stops just short of a memory edge can sit straight over a met4
# pin there, which the router then cannot reach. Each such strap moves sideways, with its
# vias, to the nearest place that clears every met4 pin at that edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set reach [expr {round($strap_pin_reach * $dbu)}]
set clearance [expr {round($strap_pin_clearance * $dbu)}]
set step [expr {round($site_width * $dbu)}]

set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $met4} {
                    set box [$iterm getBBox]
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}

proc pins_near {x0 y0 x1 y1} {
    set near {}
    foreach pin $::pins {
        lassign $pin px0 py0 px1 py1
        if {$py0 - $y1 < $::reach && $y0 - $py1 < $::reach && $px0 - $x1 < 4 * $::clearance && $x0 - $px1 < 4 * $::clearance} {
            lappend near $pin
        }
    }
    return $near
}

proc clears {x0 x1 near} {
    foreach pin $near {
        lassign $pin px0 py0 px1 py1
        if {$px0 - $x1 < $::clearance && $x0 - $px1 < $::clearance} {
            return 0
        }
    }
    return 1
}

set moves {}
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $met4 || [$strap getDX] > [$strap getDY]} {
                continue
            }
            set x0 [$strap xMin]
            set x1 [$strap xMax]
            set near [pins_near $x0 [$strap yMin] $x1 [$strap yMax]]
            if {[clears $x0 $x1 $near]} {
                continue
            }
            set shift ""
            for {set k 1} {$k <= 12 && $shift eq ""} {incr k} {
                foreach sign {1 -1} {
                    set offset [expr {$sign * $k * $step}]
                    if {[clears [expr {$x0 + $offset}] [expr {$x1 + $offset}] $near]} {
                        set shift $offset
                        break
                    }
                }
            }
            if {$shift eq ""} {
                stage_fail "no place to move the $net_name strap at x [expr {double($x0) / $dbu}] off a memory pin"
            }
            lappend moves [list $net_name $swire [expr {($x0 + $x1) / 2}] [$strap yMin] [$strap yMax] $shift]
        }
    }
}

# Take each strap's vias and patches along with it
foreach move $moves {
    lassign $move net_name swire center y0 y1 shift
    set boxes {}
    foreach box [$swire getWires] {
        if {([$box xMin] + [$box xMax]) / 2 == $center && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend boxes $box
        }
    }
    foreach box $boxes {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
            lassign [$box getViaXY] via_x via_y
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y $type
        } else {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
                [expr {[$box xMax] + $shift}] [$box yMax] $type
        }
        odb::dbSBox_destroy $box
    }
    puts [format "flow: %s strap at x %.2f moved by %.2f um off a memory pin, %d shapes" $net_name \
        [expr {double($center) / $dbu}] [expr {double($shift) / $dbu}] [llength $boxes]]
}
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name} message]} {
        stage_fail "the $net_name grid is not connected after moving straps: $message"
    }
}

# Route on met1 to met4, leaving met5 to the grid
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets_percentage -verbose {*}[tool_options global_route]

# Repair timing on the routed wires, rerouting what the repair touched
estimate_parasitics -global_routing
report_corner_timing 8_global_route_routed
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route the repaired netlist again from the start
# The incremental pass fits the new cells around the old routes and leaves a few gcell edges
# in the channels over capacity, which a full route clears.
global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets_percentage \
    -verbose {*}[tool_options global_route]

# Protect long nets into gates with diodes, below the rule by a margin
repair_antennas $antenna_diode -ratio_margin $antenna_margin
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
global_connect

# Route the stage's final netlist once more from the start, and stop on any overflow
# Detailed routing follows the route that this stage saves. The route above ended one gcell
# edge a track over capacity in each revision (runs 22 and 23), and the antenna repair, which
# adds diodes and moves cells after it, patched only the nets it touched, so that track was
# handed on. A whole route of the final netlist, diodes included, left none in either. The
# route is therefore made whole on the netlist that detailed routing gets, and the stage fails
# unless it ends with no gcell edge over capacity on any layer: the margin is one track, and a
# later change that takes it fails here rather than being handed on. Markers of earlier routes
# are cleared first, so that the report and the count are this route's alone.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
with_output_to_variable route_report {
    global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets_percentage \
        -congestion_report_file $out_dir/8_global_route.congestion.rpt -verbose {*}[tool_options global_route]
}
puts $route_report
check_route_overflow $route_report $out_dir/8_global_route.overflow.rpt

estimate_parasitics -global_routing
report_corner_timing 8_global_route
save_stage 8_global_route
