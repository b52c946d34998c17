# Timing model of the block at one corner

source [file join [file dirname [info script]] routing.tcl]

# Load this corner alone
# With several corners loaded, a model takes the slow corner's clock-to-output at the fast one.
set corner $::env(MODEL_CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef $macro_view_dir/$memory.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach memory $memories {
    read_liberty $macro_view_dir/$memory.lib
}
read_db $out_dir/final.odb

# Read the constraints without their port drivers, clock ports included
# The design that places the block drives its ports. Some model writers count a driving cell into
# every arc, the clock port's into every setup, hold and clock-to-output arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# Extract the wires at this corner's rules and keep them as the corner's parasitics view
set_wire_values
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
set spef $::env(VIEW_SPEF)
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)

# Tabulate the clock-to-output arcs again on their full axes
# The model writer thins each clock-to-output table to a few clock slews and loads, and raises the
# whole late table by the largest shortfall that the thinning leaves anywhere on the grid. At
# ss_100C_1v60 that put the late arc of pready 10.4 ps above flat timing in the views check of
# run 30, past its 10 ps. Time each output again at every clock slew and load of the full axes,
# and write those tables instead.
proc model_numbers {text} {
    lmap value [split $text ","] {string trim $value}
}

# Read the axes and the clock-to-output tables of the written model
set channel [open $::env(VIEW_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set axes {}
set slew_points {}
set template ""
foreach line $lines {
    if {[regexp {^  lu_table_template\((\w+)\)} $line -> template]} {
        continue
    }
    if {$template ne "" && [regexp {^    (index_[12])\("([^"]*)"\);} $line -> index values]} {
        dict set axes $template $index [model_numbers $values]
    }
    if {$template ne "" && [regexp {variable_1 : (input_net|related_pin)_transition;} $line]} {
        dict set axes $template slew 1
    }
    if {[regexp {^  \}} $line]} {
        set template ""
    }
}
dict for {name axis} $axes {
    if {[dict exists $axis slew] && [dict exists $axis index_1]} {
        lappend slew_points {*}[dict get $axis index_1]
    }
}
set slew_points [lsort -real -unique $slew_points]

set arcs {}
set pin ""
set direction ""
set clock ""
set timing_type ""
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^      timing\(\) \{} $line]} {
        set clock ""
        set timing_type ""
    } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^        timing_type : (\w+);} $line -> timing_type]} {
    } elseif {$direction eq "output" && $timing_type eq "rising_edge"
              && [regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{} $line -> table template]} {
        if {[dict exists $arcs $pin clock] && [dict get $arcs $pin clock] ne $clock} {
            stage_fail "$pin has clock-to-output arcs from more than one clock"
        }
        dict set arcs $pin clock $clock
        dict set arcs $pin $table $template
    }
}

# Full axes of each output
# The clock slews run from 0 to the end of the thinned axis through every slew point of the model,
# and the loads are those of the output's slew table, which the writer leaves whole.
set clock_outputs {}
dict for {port arc} $arcs {
    set load_axis [dict get $axes [dict get $arc rise_transition] index_1]
    set slew_end [lindex [dict get $axes [dict get $arc cell_rise] index_1] end]
    set slew_axis {}
    foreach point $slew_points {
        if {$point <= $slew_end} {
            lappend slew_axis $point
        }
    }
    dict set arcs $port loads $load_axis
    dict set arcs $port slews $slew_axis
    dict lappend clock_outputs [dict get $arc clock] $port
}

# Time every output at each point of its axes, without the derates, which the model leaves out
unset_timing_derate
set tables {}
dict for {clock ports} $clock_outputs {
    set slew_axis [dict get $arcs [lindex $ports 0] slews]
    set outputs [get_ports $ports]
    set load_count [tcl::mathfunc::max {*}[lmap port $ports {llength [dict get $arcs $port loads]}]]
    foreach slew $slew_axis {
        set_input_transition $slew [get_ports $clock]
        for {set point 0} {$point < $load_count} {incr point} {
            foreach port $ports {
                set loads [dict get $arcs $port loads]
                set load [lindex $loads [expr {min($point, [llength $loads] - 1)}]]
                set_load [expr {$load - [lindex $loads 0]}] [get_ports $port]
            }
            foreach {edge table} {rise cell_rise fall cell_fall} {
                foreach delay {max min} {
                    foreach end [find_timing_paths -${edge}_to $outputs -path_delay $delay \
                                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                        if {[$end is_unconstrained] || ![$end is_output_delay]} {
                            continue
                        }
                        set port [get_full_name [$end pin]]
                        if {$point >= [llength [dict get $arcs $port loads]]} {
                            continue
                        }
                        set arrival [expr {([$end data_arrival_time] - [lindex [[$end target_clk] waveform] 0]) * 1e9}]
                        dict lappend tables [list $port $table $delay $slew] [format %.5f $arrival]
                    }
                }
            }
        }
    }
    set_input_transition 0 [get_ports $clock]
}

# Write the tables back in place of the thinned ones
# The group with an sdf_cond holds the early times and the other the late ones.
set written {}
set skip 0
set pin ""
set early 0
foreach line $lines {
    if {$skip} {
        if {[regexp {^        \}} $line]} {
            set skip 0
        }
        continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    } elseif {[regexp {^      timing\(\) \{} $line]} {
        set early 0
        set timing_type ""
    } elseif {[regexp {^        timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^        sdf_cond : } $line]} {
        set early 1
    } elseif {[dict exists $arcs $pin] && $timing_type eq "rising_edge"
              && [regexp {^        (cell_rise|cell_fall)\((\w+)\) \{} $line -> table template]} {
        set delay [expr {$early ? "min" : "max"}]
        set rows {}
        foreach slew [dict get $arcs $pin slews] {
            set key [list $pin $table $delay $slew]
            if {![dict exists $tables $key] || [llength [dict get $tables $key]] != [llength [dict get $arcs $pin loads]]} {
                stage_fail "no full $delay $table table for $pin at clock slew $slew"
            }
            lappend rows "\"[join [dict get $tables $key] ,]\""
        }
        lappend written $line
        lappend written "          index_1(\"[join [dict get $arcs $pin slews] ,]\");"
        lappend written "          index_2(\"[join [dict get $arcs $pin loads] ,]\");"
        lappend written " values([join $rows ",\\\n "]);"
        lappend written "        \}"
        set skip 1
        continue
    }
    lappend written $line
}
set channel [open $::env(VIEW_FILE) w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "flow: clock-to-output tables of [dict size $arcs] outputs written on their full axes"
