# Constraints of the block as the final layout reads them

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $out_dir/final.odb

# Resolve the port budgets against the built tree and write them out
set sdc_file $::env(CONSTRAINTS)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_FILE)
