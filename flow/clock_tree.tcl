# Clock tree and repair

source [file join [file dirname [info script]] routing.tcl]
load_corners 6_detail_place

read_mode_constraints
set_wire_values
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# Free the scan enable tree for repair
# Scan stitching keeps its buffers from repairs that would take the net for a constant. With
# both modes loaded the enable differs between them, so the repairs below buffer its long
# branches for slew like any other net.
set freed 0
foreach inst [$block getInsts] {
    if {[string match scan_enable_*_buffer [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
    }
}
puts "flow: $freed scan enable buffers freed for repair"

# Buffer every port
# Inputs under case analysis are left out by buffer_ports, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach port $test_controls {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] && ![string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] -buffer_name ${port}_input -net_name ${port}_buffered
    }
}
detailed_placement

# Take the memories' clock pins off the clock net
# The tree builder would put them on a tree of their own, balanced apart from the
# registers. They join the register tree below once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            stage_fail "[$inst getName]/$pin is not connected"
        }
        lappend memory_clock_pins $iterm
        $iterm disconnect
    }
}
puts "flow: [llength $memory_clock_pins] memory clock pins set aside"

# Build the trees of clk and pclk from their ports
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options clock_tree]

# Hang each memory clock pin on the register tree, beside the leaf of its port's read-data registers
# Port 0 (read-write) feeds the wrapper's rw_rdata registers, port 1 (read) its r_rdata; a
# port whose read data nothing uses takes the other port's. The pin gets a buffer of its own at
# the macro edge, driven from the same net as the leaf buffer of the nearest such register, so
# that the memory and its capture registers see the clock at the same depth of the tree.
proc capture_registers {unit capture} {
    set registers {}
    foreach inst [$::block getInsts] {
        if {[regexp "^$unit\\.$capture\\\\?\\\[" [$inst getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc distance {x y inst} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    stage_fail "net [$net getName] has no driver"
}

set dbu [$block getDbUnitsPerMicron]
foreach iterm $memory_clock_pins {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set unit [lindex [split [$inst getName] .] 0]
    set captures [expr {$pin eq "clk0" ? {rw_rdata r_rdata} : {r_rdata rw_rdata}}]
    foreach capture $captures {
        set registers [capture_registers $unit $capture]
        if {[llength $registers]} {
            break
        }
    }
    if {![llength $registers]} {
        stage_fail "no read-data registers found for [$inst getName]"
    }
    lassign [$iterm getAvgXY] found x y
    set nearest [lindex [lsort -real -index 0 [lmap register $registers { list [distance $x $y $register] $register }]] 0 1]
    set leaf_buffer [net_driver [[$nearest findITerm CLK] getNet]]
    set branch [[$leaf_buffer findITerm A] getNet]
    $iterm connect $branch
    set name "${unit}_${pin}"
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list "[$inst getName]/$pin"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    # The branch now reaches on to the memory's pin, which can lie at the far corner of the
    # memory from its capture registers: 570 um on u_luma_mem3's clk1, where the tree's
    # clkbuf_4 gave 0.77 ns of slew at the slow corner (run 20). The branch's driver takes the
    # largest clock buffer.
    set branch_driver [net_driver $branch]
    set master [$branch_driver getMaster]
    if {[$master getName] in $clock_buffers && [$master getName] ne [lindex $clock_buffers end]} {
        $branch_driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
        puts "flow: [$branch_driver getName] sized from [$master getName] to [lindex $clock_buffers end] for the branch to [$inst getName]/$pin"
    }
    puts "flow: [$inst getName]/$pin beside [$leaf_buffer getName], which clocks [$nearest getName]"
}
detailed_placement

# Time the ports from the tree's mean arrival
read_tree_constraints
estimate_parasitics -placement

# Delay the pclk tree to the clk tree's mean arrival
# In scan shift one tester clock drives both ports, and every register at a port must see it
# near the common mean. pclk is asynchronous to clk in operation, where its own latency costs
# nothing, so delay cells at its root bring it level with clk.
set apb_pin [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_root [[$block findBTerm pclk] getNet]
set location [list [expr {double([$apb_pin xMax]) / $dbu + 10}] [expr {double([$apb_pin yMin]) / $dbu}]]
for {set delays 0} {$delays < 20} {incr delays} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival pclk slow]}]
    if {$gap < $clock_balance_tolerance} {
        break
    }
    insert_buffer -buffer_cell $clock_delay_cell -net [$apb_root getName] -location $location \
        -buffer_name pclk_delay -net_name pclk_delay
    estimate_parasitics -placement
}
puts [format "flow: %d delay cells at the pclk root, mean arrivals clk %.3f ns, pclk %.3f ns" $delays \
    [mean_clock_arrival clk slow] [mean_clock_arrival pclk slow]]
detailed_placement
report_clock_skew
report_corner_timing 7_clock_tree_built

# Repair setup at the slow corner and hold at the fast one
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}

global_connect
estimate_parasitics -placement
report_clock_skew
report_corner_timing 7_clock_tree
report_cts -out_file $out_dir/7_clock_tree.cts.rpt
save_stage 7_clock_tree
