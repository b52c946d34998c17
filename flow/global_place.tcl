# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

read_constraints
set_layer_values
set_dont_use $dont_use_cells

# Spread the cells for timing
# Routability weighting is left off: it swelled the cells around the memories' channels and
# packed the rest, which is what the soft blockages there already prevent.
global_placement -timing_driven -density $place_density

report_stage_timing 4_global_place
save_stage 4_global_place
