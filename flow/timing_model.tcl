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
