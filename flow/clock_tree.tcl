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

# Hang each memory clock pin on the register tree, on the input net of the leaf buffer nearest it
# The inputs of the tree's leaf buffers lie at one depth of the balanced tree, so the memory sees
# the clock at the depth of the registers. The nearest leaf keeps the added wire short. Hung beside
# the leaf of its capture registers instead, u_luma_mem3's clk1 at the memory's far corner took
# 570 um of wire on a clkbuf_4 branch, 0.77 ns of slew at the slow corner, and a larger driver on
# that branch then moved its registers 0.5 ns early (run 20). Each pin gets a buffer of its own
# at the macro edge.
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

# The port at the root of the tree above a buffer, or nothing for a branch behind a gate
proc tree_port {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [net_driver $net]
    }
    stage_fail "the clock tree above [$inst getName] is deeper than 64 cells"
}

set leaf_buffers {}
set seen [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$clock_pin getNet]]
    if {[dict exists $seen [$driver getName]] || [[$driver getMaster] getName] ni $clock_buffers} {
        continue
    }
    dict set seen [$driver getName] 1
    if {[tree_port $driver] eq "clk"} {
        lappend leaf_buffers $driver
    }
}
puts "flow: [llength $leaf_buffers] leaf buffers of the clk tree"
if {![llength $leaf_buffers]} {
    stage_fail "no leaf buffer of the clk tree found"
}

set dbu [$block getDbUnitsPerMicron]
foreach iterm $memory_clock_pins {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set unit [lindex [split [$inst getName] .] 0]
    lassign [$iterm getAvgXY] found x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaf_buffers { list [distance $x $y $leaf] $leaf }]] 0]
    lassign $nearest reach leaf_buffer
    set branch [[$leaf_buffer findITerm A] getNet]
    $iterm connect $branch
    set name "${unit}_${pin}"
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list "[$inst getName]/$pin"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts [format "flow: %s/%s on the input of %s, %.0f um away" [$inst getName] $pin [$leaf_buffer getName] \
        [expr {double($reach) / $dbu}]]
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
