# Fill and final database

source [file join [file dirname [info script]] routing.tcl]
load_corners 9_detail_route

# Fill the gaps in the rows, decoupling cells first
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal after fill: $message"
}
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name} message]} {
        stage_fail "the $net_name grid is not connected: $message"
    }
}

# Write the database before any extraction, which would drop the router's patches
save_stage 10_fill
