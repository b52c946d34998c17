# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

read_constraints
set_layer_values
set_dont_use $dont_use_cells

# Spread the cells for timing
# Routability weighting is left off: it swelled the cells around the memories' channels and
# packed the rest, which is what the soft blockages there already prevent.
# Spread the window memories' read-write capture registers
# Their read data leaves each memory at its far edge and comes up the channel beside it; the
# nets turn at the channel's mouth into a dense row of 32 registers just past the memory's
# corner, where the global route stayed a track over capacity (run 20). Padding spreads the row.
set capture [get_cells -quiet {u_luma_mem*.rw_rdata* u_chroma_mem*.rw_rdata*}]
if {[llength $capture] != 6 * 32} {
    stage_fail "found [llength $capture] capture registers of the window memories, not 192"
}
set_placement_padding -instances $capture -left $capture_padding -right $capture_padding
global_placement -timing_driven -density $place_density

report_stage_timing 4_global_place
save_stage 4_global_place
