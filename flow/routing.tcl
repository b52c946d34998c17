# Settings and procedures of the stages from the clock tree on

source [file join [file dirname [info script]] common.tcl]
set flow_dir [file dirname [info script]]

# Corners
# Setup is repaired at the slow corner and hold at the fast one. The memories have a
# typical view only, which serves both corners under the constraints' wider derate.
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corners {slow fast}
set clock_tree_built 0
set shift_sdc_file [file join [file dirname $sdc_file] mdu_shift.sdc]
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules {slow max fast min}

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 20
set clock_cluster_diameter 60
set memory_clock_buffer sky130_fd_sc_hd__clkbuf_4
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set clock_balance_tolerance 0.4
# Spare flip-flops whose clock comes before the registers' first arrival plus this, in ns, get a
# clock buffer of these sizes ahead of them in each routed round
set spare_clock_guard 0.04
set spare_clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}

# Repair
set setup_margin 0.05
set hold_margin 0.10
set test_controls {test_mode scan_en}
# The router's extraction read slews up to 0.1 ns under sign-off's on nets with antenna diodes.
set slew_margin 15
set cap_margin 10

# Supply straps at memory pins
set strap_pin_reach 2.0
set strap_pin_clearance 1.0

# Timing repair on the routed design
set eco_setup_margin 0.15
# Hold is repaired to 0.1 ns, as before the routing, so that sign-off's extraction keeps the
# fast-corner margin near 0.1 ns (0.05 left +0.064 ns in run 19).
set eco_hold_margin 0.10

# Global route
# met5 carries only the grid. Every wire between the refill strip and the band above the window
# memories passes through the channels between them, which hold no cells, so the vertical layers
# keep all their capacity. met1 keeps a share back for the cells' pin access and the rails; met3
# has neither, and a share held back there left single tracks over capacity at the memories'
# corners, where the router reported free tracks (run 20). The Release 1.1 base, with its spares,
# left one met1 track over at the mouth of the first channel with a share of 0.3; at 0.28 there
# was none, and detailed routing still finds pin access. The passage above u_quant_mem and that
# mouth carry nets passing through at a cell density under 41 %, and have been a met1 track over
# whatever the spares: with the register kits beside the read-data drivers and the chains along
# the passage's middle, 0.28 left three tracks over in the second revision and 0.2 one (run 31).
# met1 now keeps back 0.15, a track more at each gcell edge than 0.2. A share cut in those two
# boxes alone, with the region adjustment, left tracks over all along the boxes' edges (run 31).
set layer_adjustments {met1 0.15 met2 0.0 met3 0.0 met4 0.0}
# The router ends early once rounds gain little, which left single tracks over near the
# memories' pin rows; a fixed count of rounds clears them.
set congestion_iterations 100
# Timing weights keep critical nets on their shortest routes, which left single tracks over at
# memory corners; with none, every net can give way to clear them.
set critical_nets_percentage 0
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3
set antenna_buffer sky130_fd_sc_hd__buf_2
set antenna_buffers 0

# Fill
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set physical_cells [concat $tap_cell $fill_cells $antenna_diode]

# Options that only the installed router takes come from its own hook file, if any
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc tool_options {step} {
    if {[info exists ::tool_options($step)]} {
        return $::tool_options($step)
    }
    return {}
}

# Read the views of both corners and a stage's database
# Each mode is timed at both corners: func in the scenes named after the corners, shift in
# scenes of its own. Repairs then see scan shift too, in which pclk and clk are one clock.
proc load_corners {name} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach memory $::memories {
        read_lef $::macro_view_dir/$memory.lef
    }
    define_corners {*}$::corners
    foreach corner $::corners lib [list $::slow_lib $::fast_lib] {
        read_liberty -corner $corner $lib
        foreach memory $::memories {
            read_liberty -corner $corner $::macro_view_dir/$memory.lib
        }
    }
    read_db $::out_dir/$name.odb
    set_mode func
    set_mode shift
    foreach corner $::corners lib [list $::slow_lib $::fast_lib] {
        set libs [list $lib]
        foreach memory $::memories {
            lappend libs $::macro_view_dir/$memory.lib
        }
        define_scene shift_$corner -mode shift -liberty $libs
    }
    set_mode func
}

# Wire values of the kit for estimates
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_values
}

# Constraints of both modes
proc read_mode_constraints {} {
    set func_sdc $::sdc_file
    foreach {mode file} [list func $func_sdc shift $::shift_sdc_file] {
        set_mode $mode
        set ::sdc_file $file
        read_constraints
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set ::sdc_file $func_sdc
    set_mode func
}

# Constraints with the clocks taken through the built tree
# The port budgets then count from the registers' mean clock arrival.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_mode_constraints
}

# Repair slew, load and fanout, nets that case analysis holds constant included
# The timer gives no slew to a net held constant, such as the scan enable tree under the test
# controls' case analysis, while sign-off still judges it. The constants are lifted for this
# repair alone.
proc repair_limits {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports $::test_controls]
    }
    set_mode func
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    read_mode_constraints
}

# Extracted parasitics of a stage, each corner's for both modes
proc read_parasitics {stage} {
    foreach scene [sta::scenes] {
        set corner [lindex [split [$scene name] _] end]
        read_spef -corner [$scene name] $::out_dir/${stage}_$corner.spef
    }
}

proc report_corner_timing {name} {
    foreach scene [sta::scenes] {
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        puts [format "flow: %s %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $name [$scene name] \
            [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
    report_tns
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::out_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::out_dir/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out_dir/$name.limits.rpt
}

# Antenna violations as sign-off reads them, as a list of net and pin pairs
# The routed layout is written as DEF and checked in a session of the open timer, whose
# report gives each pin over the rule as "inst/pin (master)" with a VIOLATED line below it.
proc signoff_antenna_violations {name} {
    set def $::out_dir/${name}_antenna.def
    set report $::out_dir/${name}_antenna_signoff.rpt
    write_def $def
    set macro_lefs [lmap memory $::memories { file normalize $::macro_view_dir/$memory.lef }]
    set ::env(ANTENNA_TECH_LEF) $::tech_lef
    set ::env(ANTENNA_CELL_LEF) $::cell_lef
    set ::env(ANTENNA_MACRO_LEFS) $macro_lefs
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_REPORT) $report
    file delete $report
    if {[catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit \
            [file join $::flow_dir antenna_check.tcl] > $::out_dir/${name}_antenna_signoff.log 2>@1} message]} {
        stage_fail "the antenna check of $name did not run: $message"
    }
    if {![file exists $report]} {
        stage_fail "the antenna check of $name wrote no report"
    }
    file delete $def

    set violations {}
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            if {[list $net $pin] ni $violations} {
                lappend violations [list $net $pin]
            }
        }
    }
    close $file
    return $violations
}

# A point just outside a memory, beyond the edge nearest to one of its pins
proc location_outside {inst x y} {
    set box [$inst getBBox]
    set step [expr {round(($::macro_halo_y + 2 * $::row_height) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    return [list $x $y]
}

# Repair the antenna violations that sign-off reads
# Each pin over the rule gets a buffer of its own beside it, which leaves the pin on a short
# net and puts the long wire on the buffer's input, a cell gate that both readings agree on.
# Only the new buffers move in legalisation, and only the split nets are routed again.
proc repair_signoff_antennas {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set violations [signoff_antenna_violations $name]
        puts "flow: sign-off antenna reading of $name, round $round, [llength $violations] pins over the rule"
        if {![llength $violations]} {
            return
        }

        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $::fill_cells} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        global_route -start_incremental
        foreach violation $violations {
            lassign $violation net_name pin_name
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} {
                stage_fail "antenna pin $pin_name is not in the design"
            }
            lassign [$iterm getAvgXY] found x y
            lassign [location_outside [$iterm getInst] $x $y] x y
            set index [incr ::antenna_buffers]
            set buffer_name ${name}_antenna_buffer_$index
            insert_buffer -buffer_cell $::antenna_buffer -load_pins [list $pin_name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $buffer_name -net_name ${name}_antenna_net_$index
            set buffer ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [[ord::get_db] findMaster $::antenna_buffer]} {
                    set buffer [$other getInst]
                }
            }
            if {$buffer eq ""} {
                stage_fail "no antenna buffer was inserted at $pin_name"
            }
            set buffer_name [$buffer getName]
            foreach net [list [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "flow: $pin_name gets $buffer_name"
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {[catch {check_placement -verbose} message]} {
            stage_fail "placement is not legal after the antenna buffers: $message"
        }
        global_route -end_incremental
        detailed_route -output_drc $::out_dir/${name}.drc.rpt \
            -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[tool_options detail_route]
    }
    set violations [signoff_antenna_violations $name]
    if {[llength $violations]} {
        stage_fail "[llength $violations] pins still over the antenna rule as sign-off reads it: $violations"
    }
}

# Routing obstructions over the notch
# The L-shaped outline puts an obstruction over the notch on every layer, up to its edges. The
# router routes against it, so that no wire comes within a spacing of the notch edge, where the
# neighbour in the notch may draw metal and where sign-off, reading the outline afresh, looks for
# it. The pins on the notch edges touch that obstruction, and the router counts each touch as a
# short. Once routing is done, the obstruction on each pin layer stands back from every such pin
# by the layer's spacing to a wide shape, and nowhere else.
proc notch_box {} {
    source $::out_dir/outline.tcl
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list $notch_x $notch_y $die_width $die_height] { expr {round($value * $dbu)} }]
}

proc notch_pin_layers {} {
    set tech [ord::get_db_tech]
    lassign [split $::signal_layers -] bottom top
    set low [[$tech findLayer $bottom] getRoutingLevel]
    set high [[$tech findLayer $top] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high && $level > 0} {
            lappend layers $layer
        }
    }
    return $layers
}

# Put back one obstruction over the whole notch on each signal layer
proc close_notch_obstructions {} {
    set block [ord::get_db_block]
    lassign [notch_box] nx ny nx1 ny1
    set layers [notch_pin_layers]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] in $layers && [$box xMin] >= $nx && [$box yMin] >= $ny
                && [$box xMax] <= $nx1 && [$box yMax] <= $ny1} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    foreach layer $layers {
        odb::dbObstruction_create $block $layer $nx $ny $nx1 $ny1
    }
    puts "flow: $removed notch obstructions replaced by one on each of [llength $layers] layers"
}

# Parts of a span left between windows, each window widened by a clearance
proc spans_between {low high windows clearance} {
    set spans {}
    set from $low
    foreach window [lsort -integer -index 0 $windows] {
        lassign $window start end
        if {$start - $clearance > $from} {
            lappend spans [list $from [expr {$start - $clearance}]]
        }
        set from [expr {max($from, $end + $clearance)}]
    }
    if {$from < $high} {
        lappend spans [list $from $high]
    }
    return $spans
}

# Stand the obstruction back from each signal pin on the notch edges
proc open_notch_obstructions {} {
    set block [ord::get_db_block]
    lassign [notch_box] nx ny nx1 ny1
    set opened 0
    foreach layer [notch_pin_layers] {
        set west {}
        set south {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} {
                        continue
                    }
                    if {[$box xMax] == $nx && [$box yMin] >= $ny} {
                        lappend west [list [$box yMin] [$box yMax]]
                    } elseif {[$box yMax] == $ny && [$box xMin] >= $nx} {
                        lappend south [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
        if {![llength $west] && ![llength $south]} {
            continue
        }
        set clearance [$layer getSpacing [expr {$nx1 - $nx}] [expr {$ny1 - $ny}]]
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $nx $ny $nx1 $ny1]} {
                odb::dbObstruction_destroy $obstruction
                incr found
            }
        }
        if {$found != 1} {
            stage_fail "[$layer getName] has $found obstructions over the whole notch, not one"
        }
        set west_depth [expr {[llength $west] ? $clearance : 0}]
        set south_depth [expr {[llength $south] ? $clearance : 0}]
        set boxes [list [list [expr {$nx + $west_depth}] [expr {$ny + $south_depth}] $nx1 $ny1]]
        if {$west_depth && $south_depth} {
            lappend boxes [list $nx $ny [expr {$nx + $west_depth}] [expr {$ny + $south_depth}]]
        }
        if {$west_depth} {
            foreach span [spans_between [expr {$ny + $south_depth}] $ny1 $west $clearance] {
                lappend boxes [list $nx [lindex $span 0] [expr {$nx + $west_depth}] [lindex $span 1]]
            }
        }
        if {$south_depth} {
            foreach span [spans_between [expr {$nx + $west_depth}] $nx1 $south $clearance] {
                lappend boxes [list [lindex $span 0] $ny [lindex $span 1] [expr {$ny + $south_depth}]]
            }
        }
        foreach box $boxes {
            odb::dbObstruction_create $block $layer {*}$box
        }
        incr opened [expr {[llength $west] + [llength $south]}]
        puts [format "flow: %s obstruction stands %.2f um back from %d notch pins, in %d parts" [$layer getName] \
            [expr {double($clearance) / [$block getDbUnitsPerMicron]}] [expr {[llength $west] + [llength $south]}] [llength $boxes]]
    }
    return $opened
}

# Stop unless a global route ends with no gcell edge over capacity
# Reads the route's own final congestion table, as printed, and the markers that it stored.
# A table that is missing or cannot be read fails like an overflow.
proc check_route_overflow {route_report report_file} {
    set lines [split $route_report \n]
    set start [lsearch -all -glob $lines "*Final congestion report*"]
    if {[llength $start] != 1} {
        stage_fail "the global route printed [llength $start] final congestion tables, not one"
    }
    set table {}
    set total ""
    foreach line [lrange $lines [lindex $start 0] end] {
        if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> layer resource demand usage over_h over_v over_total]} {
            lappend table $line
            if {$layer eq "Total"} {
                set total $over_total
                break
            }
        }
    }
    if {$total eq ""} {
        stage_fail "no Total line in the global route's final congestion table"
    }
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    set out [open $report_file w]
    puts $out "Final global route: congestion by layer (max horizontal / max vertical / total tracks over)"
    puts $out [join $table \n]
    puts $out "gcell edges marked over capacity: $markers"
    close $out
    if {$total != 0 || $markers != 0} {
        stage_fail "the final global route leaves $total tracks over capacity on $markers marked gcell edges (see [file tail $report_file])"
    }
    puts "flow: the final global route leaves no gcell edge over capacity"
}
