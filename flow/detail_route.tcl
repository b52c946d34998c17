# Detailed route

source [file join [file dirname [info script]] routing.tcl]
load_corners 8_global_route

read_tree_constraints
set_wire_values

# Route on the guides of the global route, met1 to met4
detailed_route -output_drc $out_dir/9_detail_route.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[tool_options detail_route]

# Repair the antenna violations that the routed wires show, and route the changes
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas]
    puts "flow: antenna round $round, $antennas nets over the rule"
    if {$antennas == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $out_dir/9_detail_route.drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[tool_options detail_route]
}

# Repair what sign-off's reading of the antenna rule still finds
repair_signoff_antennas 9_detail_route

# Count what the router left
set report [open $out_dir/9_detail_route.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/9_detail_route.antenna.rpt]
puts "flow: $markers routing violations and $antennas antenna violations left"

save_stage 9_detail_route
