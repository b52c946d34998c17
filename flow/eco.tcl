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

# Clock arrival of a register's clock pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 6 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $clock eq "clk" && $early ne "---"} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Bring the spare flip-flops' clock into the span of the registers' clock
# The tree builder balances the spare flip-flops with the registers, but a spare far from any
# register gets a leaf buffer of its own, and such a leaf, lightly loaded, comes early. In the
# second revision's base of run 32, 24 spares reached the clock before the first register, the
# earliest 47 ps before, and set the register skew at 0.537 ns where the registers alone span
# 0.490 ns. Each leaf that clocks early spares alone gets one more clock buffer ahead of them,
# of the size that brings them nearest the middle of the registers' span. Timed on the routed
# stage's extracted parasitics: estimates from the placement put these long branches late
# instead, at 5.53 ns against a register mean of 5.31 (run 35). A leaf that also clocks registers
# of the design is left as it is. The spares' data pins are tied and their outputs open, so the
# added delay reaches no path until a change uses them, and then it is timed like any other.
proc balance_spare_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set design {}
    set spares {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set time [clock_arrival [$inst getName]/CLK]
        if {$time eq ""} {
            continue
        }
        if {[string match spare_ff_* [$inst getName]]} {
            lappend spares [list $inst $time]
        } else {
            lappend design $time
        }
    }
    if {![llength $design]} {
        stage_fail "no register of the design has a clk arrival"
    }
    set first [tcl::mathfunc::min {*}$design]
    set last [tcl::mathfunc::max {*}$design]
    set low [expr {$first + $::spare_clock_guard}]
    set middle [expr {($first + $last) / 2.0}]
    puts [format "flow: registers' clk arrival %.3f to %.3f ns at the slow corner, %d spare flip-flops, those before %.3f ns delayed" \
        $first $last [llength $spares] $low]
    set early [dict create]
    foreach entry $spares {
        lassign $entry inst time
        if {$time < $low} {
            dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    set delayed 0
    set left 0
    dict for {net_name insts} $early {
        set net [$block findNet $net_name]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != [llength $insts]} {
            puts "flow: leaf $net_name also clocks registers of the design, its [llength $insts] early spare flip-flops left"
            incr left [llength $insts]
            continue
        }
        set sx 0
        set sy 0
        set pins {}
        foreach inst $insts {
            lassign [[$inst findITerm CLK] getAvgXY] - x y
            incr sx $x
            incr sy $y
            lappend pins "[$inst getName]/CLK"
            $inst setDoNotTouch 0
        }
        set location [list [expr {double($sx) / [llength $insts] / $dbu}] [expr {double($sy) / [llength $insts] / $dbu}]]
        insert_buffer -buffer_cell [lindex $::spare_clock_buffers 0] -load_pins $pins -location $location \
            -buffer_name clock_spare_delay -net_name clock_spare
        set buffer [net_driver [[[lindex $insts 0] findITerm CLK] getNet]]
        set best ""
        foreach master $::spare_clock_buffers {
            replace_cell [$buffer getName] $master
            set times [lmap inst $insts { clock_arrival [$inst getName]/CLK }]
            set lowest [tcl::mathfunc::min {*}$times]
            set highest [tcl::mathfunc::max {*}$times]
            set miss [expr {abs(($lowest + $highest) / 2.0 - $middle)}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $master $miss $lowest $highest]
            }
        }
        replace_cell [$buffer getName] [lindex $best 0]
        foreach inst $insts {
            $inst setDoNotTouch 1
        }
        $buffer setDoNotTouch 1
        incr delayed [llength $insts]
        puts [format "flow: %s: %d spare flip-flops behind %s (%s), %.3f to %.3f ns" $net_name [llength $insts] \
            [$buffer getName] [lindex $best 0] [lindex $best 2] [lindex $best 3]]
    }
    puts "flow: $delayed spare flip-flops delayed, $left left early"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    stage_fail "net [$net getName] has no driver"
}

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
balance_spare_clocks
# The spare clock buffers are held in place through the repairs, which would otherwise move them
# off their flip-flops: slew repair took one 600 um away, behind a wire of 1,200 um (run 35).
detailed_placement
set spare_clock_cells {}
foreach inst [$block getInsts] {
    if {[string match clock_spare_delay* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend spare_clock_cells $inst
    }
}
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
foreach inst $spare_clock_cells {
    $inst setPlacementStatus PLACED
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
