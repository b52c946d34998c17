# Settings and procedures of the stages from the clock tree on

source [file join [file dirname [info script]] common.tcl]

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
set eco_hold_margin 0.05

# Global route
# met5 carries only the grid. Every wire between the refill strip and the band above the window
# memories passes through the 60 um channels between them, which hold no cells, so the vertical
# layers keep all their capacity. The horizontal ones keep a share back for pin access and rails.
set layer_adjustments {met1 0.3 met2 0.0 met3 0.1 met4 0.0}
# The router ends early once rounds gain little, which left single tracks over near the
# memories' pin rows; a fixed count of rounds clears them.
set congestion_iterations 100
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3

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
