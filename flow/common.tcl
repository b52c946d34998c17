# Layout procedures shared by the stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

proc stage_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach memory $::memories {
        read_lef $::macro_view_dir/$memory.lef
    }
    read_liberty $::slow_lib
    foreach memory $::memories {
        read_liberty $::macro_view_dir/$memory.lib
    }
}

proc load_stage {name} {
    read_views
    read_db $::out_dir/$name.odb
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    puts "flow: saved $name"
}

# Read the constraints and stop on any name in an object query that finds nothing
# Only queries written in the constraint file itself are held to this; the helpers
# that it sources may look for optional objects.
proc check_query {query arguments found} {
    if {[info level] != 2 || "-quiet" in $arguments} {
        return
    }
    if {"-of_objects" in $arguments} {
        set names {}
    } else {
        set names [lindex $arguments end]
    }
    set flags [lrange $arguments 0 end-1]
    foreach name $names {
        if {![llength [::flow_raw_$query {*}$flags -quiet $name]]} {
            stage_fail "$query $name matches nothing in [file tail $::sdc_file]"
        }
    }
    if {![llength $found]} {
        stage_fail "$query $arguments matches nothing in [file tail $::sdc_file]"
    }
}

proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_raw_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow_raw_QUERY {*}$args]]
            check_query QUERY $args $found
            return $found
        }]
    }
    read_sdc $::sdc_file
    foreach query $queries {
        rename ::$query {}
        rename ::flow_raw_$query ::$query
    }
}

# Stop on unclocked registers, loops and endpoints that no constraint reaches.
proc check_constraints {} {
    with_output_to_variable findings {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
    if {[string trim $findings] ne ""} {
        puts $findings
        stage_fail "the constraints leave parts of the design untimed"
    }
    puts "flow: every endpoint is constrained"
}

proc set_layer_values {} {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_stage_timing {name} {
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end > $::out_dir/$name.endpoints.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::out_dir/$name.paths.rpt
}
