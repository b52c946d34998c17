# Timing repair on the routed design

source [file join [file dirname [info script]] routing.tcl]

# Each round starts from the routed stage before it and its extracted parasitics
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
load_corners $eco_from

read_tree_constraints
set_wire_values
set_dont_use $dont_use_cells
close_notch_obstructions
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Time the routed design on its extracted parasitics
read_parasitics $eco_from
report_corner_timing ${eco_stage}_before

# Repair slew, load, setup and hold where they miss
# The fill gives way for the new cells and returns afterwards. The global route follows the
# changes, and the detailed router reroutes only what they touched.
remove_fillers
set block [ord::get_db_block]
set earlier [dict create]
foreach inst [$block getInsts] {
    dict set earlier [$inst getName] 1
}
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
global_route -end_incremental

# Mend the limits and setup that the new cells' own wires break
# The repair above places its buffers by estimate, and a wire that the route then leads round
# the memories comes out longer, so the new nets are checked again on their global routes.
# Every other net and cell is held: their global routes are only estimates of the routed wires
# that the repair above was timed on, and they read hundreds of false slew misses.
set new_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $earlier [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set new_nets [$net getName] 1
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $earlier [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "flow: [dict size $new_nets] nets of new cells checked again, [llength $held] nets and cells held"
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
foreach object $held {
    $object setDoNotTouch 0
}

detailed_route -output_drc $out_dir/$eco_stage.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[tool_options detail_route]

# Repair the antenna violations of the rerouted wires
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas]
    puts "flow: antenna round $round, $antennas nets over the rule"
    if {$antennas == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $out_dir/$eco_stage.drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[tool_options detail_route]
}

# Repair what sign-off's reading of the antenna rule still finds
repair_signoff_antennas $eco_stage

# Fill again; the tie cells' padding is for their logic neighbours alone
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal after fill: $message"
}

# Count what the router left, with the notch's obstructions stood back from its pins
open_notch_obstructions
detailed_route -check_only -output_drc $out_dir/$eco_stage.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set report [open $out_dir/$eco_stage.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/$eco_stage.antenna.rpt]
puts "flow: $markers routing violations and $antennas antenna violations left"

save_stage $eco_stage
write_verilog -remove_cells $physical_cells $out_dir/$eco_stage.v
