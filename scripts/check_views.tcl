# Hand-off views against the final layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set side $::env(CHECK_SIDE)

proc fail {message} {
    puts "views: $message"
    puts "views: FAIL"
    exit 1
}

proc ns {seconds} {
    expr {$seconds * 1e9}
}

# Read the functional constraints with some of their commands left out
proc read_constraints_without {commands} {
    foreach command $commands {
        rename ::$command ::views_kept_$command
        proc ::$command {args} {}
    }
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    foreach command $commands {
        rename ::$command {}
        rename ::views_kept_$command ::$command
    }
}

# Keep the larger arc, or the smaller for the early clock-to-output
proc keep_arc {port kind clock value} {
    set key [list $port $kind $clock]
    if {[dict exists $::arcs $key]} {
        set old [dict get $::arcs $key]
        if {($kind eq "clock_to_output_min") ? ($value >= $old) : ($value <= $old)} {
            return
        }
    }
    dict set ::arcs $key $value
}

# Arcs at every port, from the worst path to each endpoint
# An input's setup arc is its data delay plus the setup time less the capture clock's latency,
# and its hold arc the reverse. An output's clock-to-output runs from the rising edge of its clock
# at the clock port, since every output register is clocked on that edge. In the model these
# reduce to the Liberty values at the port.
proc port_arcs {} {
    set ::arcs {}
    set options {-group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint}
    foreach port [all_inputs -no_clocks] {
        foreach {delay kind} {max setup min hold} {
            foreach end [find_timing_paths -from $port -path_delay $delay {*}$options] {
                if {[$end is_unconstrained] || ![$end is_check]} {
                    continue
                }
                set start [[$end path] start_path]
                set data [expr {[$end data_arrival_time] - [$start arrival]}]
                if {$kind eq "setup"} {
                    set arc [expr {$data + [$end margin] - [$end target_clk_delay]}]
                } else {
                    set arc [expr {[$end target_clk_delay] + [$end margin] - $data}]
                }
                keep_arc [get_full_name $port] $kind [get_name [$end target_clk]] [ns $arc]
            }
        }
    }
    foreach port [all_outputs] {
        foreach {delay kind} {max clock_to_output_max min clock_to_output_min} {
            foreach end [find_timing_paths -to $port -path_delay $delay {*}$options] {
                if {[$end is_unconstrained] || ![$end is_output_delay]} {
                    continue
                }
                set clock [$end target_clk]
                set edge [lindex [$clock waveform] 0]
                set arc [expr {[$end data_arrival_time] - $edge}]
                keep_arc [get_full_name $port] $kind [get_name $clock] [ns $arc]
            }
        }
    }
    return $::arcs
}

# Abstract side: outline, notch and pins of the LEF against the final layout
# The abstract keeps the die's coordinates, and its origin lies at the block's own west edge.
if {$side eq "abstract"} {
    set abstract $::env(CHECK_ABSTRACT)
    set layout_def $::env(CHECK_DEF)
    foreach file [list $abstract $layout_def $out_dir/outline.tcl] {
        if {![file readable $file]} {
            fail "$file can't be read"
        }
    }
    puts "views: abstract $abstract against $layout_def"
    read_lef $tech_lef
    read_lef $cell_lef
    foreach memory $memories {
        read_lef $macro_view_dir/$memory.lef
    }
    read_def $layout_def
    source $out_dir/outline.tcl
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Read the LEF's macro, pins and obstructions
    set channel [open $abstract]
    set text [read $channel]
    close $channel
    set macros 0
    set origin_x 0
    set origin_y 0
    set pin ""
    set section ""
    set layer ""
    set lef_pins {}
    set obstructions {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            incr macros
        } elseif {[regexp {^\s*FOREIGN\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> foreign foreign_x foreign_y]} {
        } elseif {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;} $line -> origin_x origin_y]} {
        } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> size_x size_y]} {
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set section pin
        } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set section ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            if {$section eq "pin"} {
                dict lappend lef_pins $pin [list $layer {*}$box]
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $box
            } else {
                fail "a RECT outside any pin or obstruction: $line"
            }
        } elseif {[regexp {^\s*(POLYGON|MASK)} $line]} {
            fail "can't read '$line' in $abstract"
        }
    }
    if {$macros != 1 || ![info exists size_x] || ![info exists foreign]} {
        fail "$abstract has $macros macros, or no SIZE or FOREIGN"
    }
    if {$macro ne $design} {
        fail "$abstract describes $macro, not $design"
    }

    # Outline, origin and the GDS offset
    # The GDS keeps the die's coordinates, so the GDS merge must place it at the west edge's
    # distance west of the placement point.
    set misses 0
    set width [expr {$die_width - $west}]
    set outline_ok [expr {abs($size_x - $width) < 0.001 && abs($size_y - $die_height) < 0.001}]
    set origin_ok [expr {abs($origin_x + $west) < 0.001 && abs($origin_y) < 0.001}]
    set foreign_ok [expr {$foreign eq $design && abs($foreign_x - $west) < 0.001 && abs($foreign_y) < 0.001}]
    puts [format "views: abstract size %s by %s um, origin %s %s, FOREIGN %s %s %s (outline %.2f by %.2f, west edge at %.2f)" \
        $size_x $size_y $origin_x $origin_y $foreign $foreign_x $foreign_y $width $die_height $west]
    if {!$outline_ok || !$origin_ok || !$foreign_ok} {
        puts "views: MISS the abstract's size, origin or FOREIGN offset does not follow the outline"
        incr misses
    }

    # Pins at their exact places
    set layout_pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend layout_pins [$bterm getName] \
                    [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set moved {}
    foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys $lef_pins]]] {
        if {![dict exists $lef_pins $name] || ![dict exists $layout_pins $name]
            || [lsort [dict get $lef_pins $name]] ne [lsort [dict get $layout_pins $name]]} {
            lappend moved $name
        }
    }
    puts "views: abstract pins [dict size $lef_pins], layout pins [dict size $layout_pins], differing [llength $moved]"
    if {[llength $moved]} {
        puts "views: MISS pins that differ from the layout: [lrange $moved 0 9]"
        incr misses
    }

    # Nothing in the notch
    set notch [lmap value [list $notch_x $notch_y $die_width $die_height] {expr {round($value * $dbu)}}]
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set in_notch {}
    dict for {name shapes} $lef_pins {
        foreach shape $shapes {
            lassign $shape - x0 y0 x1 y1
            if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
                lappend in_notch "pin $name"
            }
        }
    }

    # Every routing layer blocked over the L and nowhere else
    set l_area [expr {($die_width - $west) * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
    foreach layer {met1 met2 met3 met4 met5} {
        set area 0.0
        if {![dict exists $obstructions $layer]} {
            puts "views: MISS no obstruction on $layer"
            incr misses
            continue
        }
        foreach box [dict get $obstructions $layer] {
            lassign $box x0 y0 x1 y1
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
            if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
                lappend in_notch "obstruction on $layer"
            }
        }
        if {abs($area - $l_area) > 1.0} {
            puts [format "views: MISS the obstruction on %s covers %.0f um2 against the L's %.0f um2" $layer $area $l_area]
            incr misses
        }
    }
    puts [format "views: L-shaped core of %.0f um2 blocked on met1 to met5, shapes in the notch %d" $l_area [llength $in_notch]]
    if {[llength $in_notch]} {
        puts "views: MISS in the notch: [lrange [lsort -unique $in_notch] 0 9]"
        incr misses
    }
    if {$misses} {
        puts "views: FAIL, $misses misses in the abstract"
        exit 1
    }
    puts "views: PASS, abstract"
    exit 0
}

set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)
set arcs_file $::env(CHECK_ARCS)

# Model side: the model alone in a wrapper with the block's ports
# The model's setup and hold arcs already hold the block's derates, and its clock-to-output arcs
# are underated, so the constraints' derates apply here as they do in the chip.
if {$side eq "model"} {
    puts "views: model $model at $corner"
    read_liberty $model
    set cell [sta::find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "$model has no cell $design"
    }
    set ports {}
    set connections {}
    set declarations {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [$port name]
        if {[$port is_pwr_gnd] || [$port is_bus_bit]} {
            continue
        }
        set range ""
        set bit $name
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                regexp {\[(\d+)\]$} [$member name] -> index
                lappend indices $index
                set bit [$member name]
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        set direction [get_property [get_lib_pins $design/$bit] direction]
        lappend ports $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set wrapper [file rootname $arcs_file].v
    set channel [open $wrapper w]
    puts $channel "module ${design}_views_wrapper ([join $ports {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $design u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_views_wrapper

    read_constraints_without {set_driving_cell}
    set arcs [port_arcs]
    if {![dict size $arcs]} {
        fail "the model gives no arc at any port"
    }
    set channel [open $arcs_file w]
    dict for {key value} $arcs {
        puts $channel "$key $value"
    }
    close $channel
    puts "views: [dict size $arcs] arcs of the model written to $arcs_file"
    exit 0
}

# Flat side: the routed layout at the same corner, on the parasitics that the model was written from
# The tolerance is the one that the integration notes give.
set tolerance 0.010
if {[info exists ::env(CHECK_TOLERANCE)] && $::env(CHECK_TOLERANCE) ne ""} {
    set tolerance $::env(CHECK_TOLERANCE)
}
set layout_def $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
foreach file [list $layout_def $spef $model $arcs_file] {
    if {![file readable $file]} {
        fail "$file can't be read"
    }
}
puts "views: flat layout $layout_def at $corner with $spef"
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef $macro_view_dir/$memory.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach memory $memories {
    read_liberty $macro_view_dir/$memory.lib
}
read_def $layout_def
read_spef $spef
read_constraints_without {set_driving_cell}
set flat [port_arcs]

# Compare arc by arc
set model_arcs {}
set channel [open $arcs_file]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
        close $channel
        fail "can't read '$line' in $arcs_file"
    }
    dict set model_arcs [lrange $line 0 2] [lindex $line 3]
}
close $channel

set report [file rootname $arcs_file].rpt
set channel [open $report w]
puts $channel [format "%-16s %-20s %-6s %10s %10s %10s" port arc clock model flat difference]
set misses 0
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model_arcs]]] {
    lassign $key port kind clock
    if {![dict exists $flat $key] || ![dict exists $model_arcs $key]} {
        set where [expr {[dict exists $flat $key] ? "the model" : "the flat layout"}]
        puts "views: MISS $port $kind on $clock is missing from $where"
        puts $channel [format "%-16s %-20s %-6s missing from %s" $port $kind $clock $where]
        incr misses
        continue
    }
    set model_value [dict get $model_arcs $key]
    set flat_value [dict get $flat $key]
    set difference [expr {$model_value - $flat_value}]
    puts $channel [format "%-16s %-20s %-6s %10.4f %10.4f %10.4f" $port $kind $clock $model_value $flat_value $difference]
    if {abs($difference) > $tolerance} {
        puts [format "views: MISS %s %s on %s, model %.4f ns, flat %.4f ns" $port $kind $clock $model_value $flat_value]
        incr misses
    }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 3])} {
        dict set worst $kind [list $port $model_value $flat_value $difference]
    }
}
close $channel

# Summary by kind of arc
foreach kind {setup hold clock_to_output_max clock_to_output_min} {
    set count 0
    foreach key [dict keys $flat] {
        if {[lindex $key 1] eq $kind} {
            incr count
        }
    }
    if {![dict exists $worst $kind]} {
        puts "views: MISS no $kind arc at any port"
        incr misses
        continue
    }
    lassign [dict get $worst $kind] port model_value flat_value difference
    puts [format "views: %s %-20s %3d arcs, largest difference %+.4f ns at %s (model %.4f, flat %.4f)" \
        $corner $kind $count $difference $port $model_value $flat_value]
}
# Ports that neither view times
# Clocks, inputs under case analysis or a maximum-delay bound alone, and unread inputs.
set timed {}
foreach key [concat [dict keys $flat] [dict keys $model_arcs]] {
    dict set timed [lindex $key 0] 1
}
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {![dict exists $timed [get_full_name $port]]} {
        lappend untimed [get_full_name $port]
    }
}
puts "views: $corner ports without an arc in either view: [lsort $untimed]"
puts "views: every arc in $report"
if {$misses} {
    puts "views: FAIL, $misses arcs differ by more than $tolerance ns or are missing"
    exit 1
}
puts "views: PASS, every arc within $tolerance ns"
