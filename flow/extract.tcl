# Parasitics and timing of a routed stage

source [file join [file dirname [info script]] routing.tcl]
set stage $::env(EXTRACT_STAGE)
load_corners $stage

read_tree_constraints
set_wire_values

# Extract with the kit's maximum rules for the slow corner and its minimum rules for the fast one
# This session writes no database, since extraction drops the router's patches.
foreach {corner rules} $rc_rules {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/${stage}_$corner.spef
}
read_parasitics $stage

report_corner_timing ${stage}_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
