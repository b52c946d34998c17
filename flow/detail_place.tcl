# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

read_constraints
check_constraints
set_layer_values
set_dont_use $dont_use_cells

# Mend slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Legalize
# A tie cell that abuts some neighbours breaks the kit's implant spacing, so it gets a site each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}

# Every placed cell sits on a joined supply
global_connect
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name} message]} {
        stage_fail "the $net_name grid is not connected: $message"
    }
}

report_stage_timing 6_detail_place
report_design_area
save_stage 6_detail_place
write_verilog -remove_cells [list $tap_cell] $out_dir/6_detail_place.v
