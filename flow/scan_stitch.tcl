# Scan chains

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master_name name x y} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Order cells along horizontal stripes, west to east and back, so that neighbours in the
# order are neighbours on the die
proc stripe_order {insts} {
    set stripe [expr {round(100.0 * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$y / $stripe}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Port whose clock reaches a register, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flip-flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        stage_fail "the clock of [$inst getName] comes from '$source'"
    }
    dict lappend domains $source $inst
}
set core_flops [stripe_order [dict get $domains clk]]
set apb_flops [stripe_order [dict get $domains pclk]]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "scan: [llength $core_flops] flip-flops on clk, [llength $apb_flops] on pclk"

set apb_set [dict create]
foreach inst $apb_flops {
    dict set apb_set $inst 1
}

# Cut the order into balanced chains
# The pclk flip-flops come first, so that at most one chain crosses, once, from pclk to clk,
# and every scan output is launched from the clk tree like the port's own constraint.
set order [concat $apb_flops $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# End no chain, and no run before the lockup latch, on the first stage of a synchronizer
# The scan output or the latch would be a second reader of that stage, which the crossing
# rules forbid; a scan data pin is not, as its multiplexer is held in operation.
proc first_stage {inst} {
    regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

proc settle_end {members last} {
    set tail [lindex $members $last]
    if {![first_stage $tail]} {
        return $members
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set other [lindex $members $index]
        if {![first_stage $other] && [dict exists $::apb_set $other] == [dict exists $::apb_set $tail]} {
            set members [lreplace $members $index $index $tail]
            return [lreplace $members $last $last $other]
        }
    }
    stage_fail "no flip-flop to end a run of chain on in place of [$tail getName]"
}

set fixed {}
foreach members $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[dict exists $apb_set [lindex $members [expr {$index - 1}]]] && ![dict exists $apb_set [lindex $members $index]]} {
            set members [settle_end $members [expr {$index - 1}]]
        }
    }
    lappend fixed [settle_end $members [expr {[llength $members] - 1}]]
}
set chains $fixed

# Remove cells, and the nets between them, that feed nothing any more
proc remove_dead {names} {
    while {[llength $names]} {
        set name [lindex $names 0]
        set names [lrange $names 1 end]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set loaded 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
        if {$loaded} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach net [lsort -unique $inputs] {
            if {[llength [$net getBTerms]]} {
                continue
            }
            set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
            if {[llength $drivers] == [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]} {
                lappend names {*}[lmap driver $drivers { $driver getName }]
            }
        }
    }
}

# Stitch each chain from its scan input to its scan output
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        stage_fail "scan port $chain is missing"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set previous ""
    set crossings 0
    foreach inst $members {
        if {$previous ne "" && [dict exists $apb_set $previous] && ![dict exists $apb_set $inst]} {
            # Hold the shifted bit for half a cycle where the chain passes to the clk tree
            lassign [center $previous] x y
            set latch [add_cell $lockup_cell "scan_lockup_$chain" $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [output_net $latch Q]
            incr crossings
            incr lockups
        } elseif {$previous ne "" && ![dict exists $apb_set $previous] && [dict exists $apb_set $inst]} {
            stage_fail "chain $chain passes from clk back to pclk"
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set previous $inst
    }

    # Drive the scan output from the last flip-flop through a buffer at the pin
    # The tie cell that held the port in the netlist is removed with what only it fed.
    set port_net [$output getNet]
    set dead {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend dead [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    remove_dead $dead
    set pin_box [[lindex [$output getBPins] 0] getBBox]
    set buffer [add_cell $scan_output_buffer "scan_out_buffer_$chain" [expr {[$pin_box xMax] + round(10 * $dbu)}] [$pin_box yMin]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    puts [format "scan: chain %d, %d flip-flops, %d crossing" $chain [llength $members] $crossings]
}

# Scan enable through a buffer tree from the qualified enable of the test control
set enable ""
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$enable eq ""} {
    set enable [$block findNet scan_enable]
}
if {$enable eq "NULL" || $enable eq ""} {
    stage_fail "no scan enable net from the test control"
}
puts "scan: enable from net [$enable getName]"
set leaves {}
foreach inst $order {
    lappend leaves [$inst findITerm SCE]
}
set level 0
set tree {}
while {[llength $leaves] > $scan_fanout} {
    incr level
    set sorted [stripe_order [lmap leaf $leaves { $leaf getInst }]]
    set pins [dict create]
    foreach leaf $leaves {
        dict set pins [$leaf getInst] $leaf
    }
    set next {}
    for {set first 0} {$first < [llength $sorted]} {incr first $scan_fanout} {
        set group [lrange $sorted $first [expr {$first + $scan_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_enable_${level}_[llength $next]"
        set buffer [add_cell $scan_buffer "${name}_buffer" [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        foreach inst $group {
            [dict get $pins $inst] connect $net
        }
        lappend tree $buffer
        lappend next [$buffer findITerm A]
    }
    puts "scan: enable tree level $level, [llength $next] buffers"
    set leaves $next
}
foreach leaf $leaves {
    $leaf connect $enable
}

# Keep the tree as built; repair would otherwise strip buffers from a net held constant in operation
foreach buffer $tree {
    $buffer setDoNotTouch 1
}

# Record the chains
set record [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $record "chain $chain [llength [lindex $chains $chain]]"
}
close $record
puts "scan: $total flip-flops in $scan_chains chains, $lockups lockup latch"

source [file join [file dirname [info script]] spares.tcl]

global_connect
save_stage 5_scan_stitch
