# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

set misses 0
set placed_def $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)

proc figure {name value limit pass} {
    if {$pass} {
        set verdict ok
    } else {
        set verdict MISS
        incr ::misses
    }
    puts [format "check: %-44s %-14s %-22s %s" $name $value $limit $verdict]
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc covers {box x0 y0 x1 y1} {
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

# Read the views and the placed design
puts "check: reading $placed_def"
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef $macro_view_dir/$memory.lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The die is read from the DEF's own polygon.
set text [read [open $placed_def]]
if {![regexp {DIEAREA((?: \( -?\d+ -?\d+ \))+) ;} $text -> points]} {
    puts "check: no DIEAREA in $placed_def"
    exit 1
}
set corners [regexp -all -inline {\-?\d+} $points]
figure "outline corners" [expr {[llength $corners] / 2}] "6 (an L)" [expr {[llength $corners] == 12}]
if {[llength $corners] != 12} {
    puts "check: $misses misses"
    exit 1
}
set xs [lsort -integer -unique [lmap {x y} $corners { set x }]]
set ys [lsort -integer -unique [lmap {x y} $corners { set y }]]
lassign $xs west notch_x east
lassign $ys south notch_y north
set inner [expr {[lsearch -exact [lmap {x y} $corners { list $x $y }] [list $notch_x $notch_y]] >= 0}]
figure "notch in the north-east" [expr {$inner ? "yes" : "no"}] "inner corner" $inner
set width [um [expr {$east - $south}]]
set full_width [um $east]
set height [um [expr {$north - $south}]]
set aspect [expr {$full_width / $height}]
figure "bounding box aspect" [format %.3f $aspect] "1.6 +- 0.05" [expr {abs($aspect - $aspect_ratio) <= 0.05}]
set notch_share_x [expr {[um [expr {$east - $notch_x}]] / $full_width}]
set notch_share_y [expr {[um [expr {$north - $notch_y}]] / $height}]
figure "notch width / box width" [format %.3f $notch_share_x] "0.5 +- 0.01" [expr {abs($notch_share_x - 0.5) <= 0.01}]
figure "notch height / box height" [format %.3f $notch_share_y] "0.5 +- 0.01" [expr {abs($notch_share_y - 0.5) <= 0.01}]

# L-shaped core, the die less the core margins
set west_um [um $west]
set notch_x_um [um $notch_x]
set notch_y_um [um $notch_y]
set east_um [um $east]
set north_um [um $north]
set core_height [expr {$north_um - 2 * $core_margin_y}]
set core_area [expr {($east_um - $west_um - 2 * $core_margin_x) * ($notch_y_um - 2 * $core_margin_y) \
    + ($notch_x_um - $west_um - 2 * $core_margin_x) * ($north_um - $notch_y_um)}]
figure "L-core area, um2" [format %.0f $core_area] "" 1

# Starting utilization: the synthesized cells, as the floorplan read them, and the macros
set cell_area 0.0
set macro_area 0.0
proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} {
        return ""
    }
    string range $text $start $end
}
set components [section [read [open $floorplan_def]] COMPONENTS]
foreach {- name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} $components] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        figure "master of $name" $master "in the views" 0
        continue
    }
    set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
    if {[$cell isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set planned [expr {$revision eq "r2" ? $r2_utilization : $starting_utilization}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure "synthesized cell area, um2" [format %.0f $cell_area] "" 1
figure "macro area, um2" [format %.0f $macro_area] "" 1
figure "starting utilization over the L-core" [format "%.2f %%" [expr {100 * $utilization}]] \
    [format "%.0f %% +- 0.5" [expr {100 * $planned}]] [expr {abs($utilization - $planned) <= 0.005}]

# Width of the strip that the second revision cedes
if {$revision eq "r2"} {
    set strip $west_um
} else {
    set strip [expr {round((1 - $starting_utilization / $r2_utilization) * $core_area / $core_height / $outline_step_x) * $outline_step_x}]
}
figure "second revision strip, um" [format %.2f $strip] "multiple of 0.92" [expr {abs($strip / 0.92 - round($strip / 0.92)) < 1e-6}]

# Notch: no rows, cells or supply wires, blocked for placement and on met1 to met5
set notch [list $notch_x $notch_y $east $north]
set count 0
foreach row [$block getRows] {
    incr count [overlaps [$row getBBox] {*}$notch]
}
figure "rows in the notch" $count 0 [expr {$count == 0}]
set count 0
foreach inst [$block getInsts] {
    incr count [overlaps [$inst getBBox] {*}$notch]
}
figure "cells in the notch" $count 0 [expr {$count == 0}]
set count 0
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            incr count [overlaps $box {*}$notch]
        }
    }
}
figure "supply shapes in the notch" $count 0 [expr {$count == 0}]
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$notch]} {
        set blocked 1
    }
}
figure "notch placement blockage" [expr {$blocked ? "yes" : "no"}] "hard" $blocked
foreach layer {met1 met2 met3 met4 met5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box {*}$notch]} {
            set blocked 1
        }
    }
    figure "notch routing blockage on $layer" [expr {$blocked ? "yes" : "no"}] "whole notch" $blocked
}

# Memories
set found {}
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memories} {
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    set box [$inst getBBox]
    dict set boxes $unit [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set orient [$inst getOrient]
    set plan [expr {[dict exists $macro_orient $unit] ? [dict get $macro_orient $unit] : "unplanned"}]
    figure "$unit orientation" $orient $plan [expr {$orient eq $plan}]
    set dx [expr {max(0, $notch_x - [$box xMax], [$box xMin] - $east)}]
    set dy [expr {max(0, $notch_y - [$box yMax], [$box yMin] - $north)}]
    set distance [um [expr {hypot($dx, $dy)}]]
    figure "$unit distance to the notch, um" [format %.1f $distance] ">= $notch_keepout" [expr {$distance >= $notch_keepout}]
    set margin [expr {[um [$box xMin]] - $strip - $core_margin_x}]
    figure "$unit east of the ceded strip, um" [format %.1f $margin] ">= 0" [expr {$margin >= 0}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set top_offset [expr {fmod([um [$box yMax]] - $macro_top_offset + 1e-6, $macro_top_pitch)}]
    figure "$unit on the grids" [format "top +%.3f" $top_offset] "0.005 um, top 6.9k+0.8" [expr {$on_grid && $top_offset < 1e-3}]
}
figure "memories" [dict size $boxes] [dict size $macro_orient] [expr {[lsort [dict keys $boxes]] eq [lsort [dict keys $macro_orient]]}]

# Memory rows and channels of the plan
if {[dict size $boxes] == [dict size $macro_orient]} {
    set luma [lsort -real -index 1 [lmap unit {u_luma_mem0 u_luma_mem1 u_luma_mem2 u_luma_mem3} { list $unit {*}[dict get $boxes $unit] }]]
    set strip_below [expr {[lindex $luma 0 2] - $core_margin_y}]
    figure "refill strip below the window row, um" [format %.1f $strip_below] ">= $refill_strip" [expr {$strip_below >= $refill_strip - 1e-6}]
    for {set index 1} {$index < 4} {incr index} {
        set gap [expr {[lindex $luma $index 1] - [lindex $luma [expr {$index - 1}] 3]}]
        figure "gap west of [lindex $luma $index 0], um" [format %.1f $gap] ">= $macro_gap" [expr {$gap >= $macro_gap - 1e-6}]
    }
    lassign [dict get $boxes u_quant_mem] qx0 qy0 qx1 qy1
    set luma_top [lindex $luma 0 4]
    figure "u_quant_mem east of the inner corner, um" [format %.1f [expr {$qx0 - $notch_x_um}]] ">= 100" [expr {$qx0 - $notch_x_um >= 100}]
    figure "u_quant_mem strip below the notch, um" [format %.1f [expr {$notch_y_um - $qy1}]] ">= $quant_notch_strip" [expr {$notch_y_um - $qy1 >= $quant_notch_strip}]
    figure "u_quant_mem channel above the windows, um" [format %.1f [expr {$qy0 - $luma_top}]] ">= $quant_channel" [expr {$qy0 - $luma_top >= $quant_channel}]
    lassign [dict get $boxes u_cur_mem] cx0 cy0 cx1 cy1
    set rows_east [expr {$notch_x_um - $core_margin_x - $cx1}]
    figure "u_cur_mem rows to the notch, um" [format %.1f $rows_east] ">= $notch_keepout" [expr {$rows_east >= $notch_keepout - 1e-6}]
    figure "u_cur_mem at the inner corner, um" [format %.1f [expr {$cy0 - $notch_y_um}]] "0 to 10" [expr {$cy0 >= $notch_y_um && $cy0 - $notch_y_um <= 10}]
}

# Pins: each interface on its edge and layer
proc pin_edge {box} {
    set edges {}
    if {[$box yMin] == $::south} { lappend edges south }
    if {[$box yMax] == $::notch_y && [$box xMin] >= $::notch_x} { lappend edges notch_south }
    if {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} { lappend edges notch_west }
    if {[$box xMax] == $::east} { lappend edges east }
    if {[$box xMin] == $::west} {
        lappend edges [expr {([$box yMin] + [$box yMax]) / 2 >= $::north / 2 ? "west_north" : "west_south"}]
    }
    return $edges
}
set ref_clear [expr {max($ref_clear_fraction * $full_width, $strip + $ref_clear_fraction * ($full_width - $strip))}]
set tally [dict create]
set planned [dict create]
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set plan ""
    foreach {patterns where} $pin_plan {
        foreach pattern $patterns {
            if {$plan eq "" && [string match $pattern $name]} {
                set plan $where
                set group [lindex $patterns 0]
            }
        }
    }
    set pins [$bterm getBPins]
    set pass [expr {$plan ne "" && [llength $pins] == 1}]
    if {$pass} {
        lassign $plan edge layer
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set edges [pin_edge $box]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$edge eq "south_middle"} {
            set pass [expr {"south" in $edges && abs($x - $full_width / 2) <= 0.1 * $full_width}]
        } else {
            set pass [expr {$edge in $edges}]
        }
        if {[string match ref_* $name] && $x < $ref_clear} {
            set pass 0
        }
        if {[[$box getTechLayer] getName] ne $layer} {
            set pass 0
        }
    } else {
        set group "unplanned"
    }
    dict incr tally $group 0
    dict incr planned $group
    if {$pass} {
        dict incr tally $group
    } else {
        lappend wrong $name
    }
}
dict for {group count} $tally {
    set total [dict get $planned $group]
    figure "pins of $group on their edge and layer" "$count of $total" "all" [expr {$count == $total && $group ne "unplanned"}]
}
if {[llength $wrong]} {
    puts "check: misplaced pins: [lrange $wrong 0 9]"
}

# Routing layers: signals on met1 to met4, the grid on met4 and met5 over met1 rails
figure "signal layers of the flow" $signal_layers "met1-met4" [expr {$signal_layers eq "met1-met4"}]
set nets_section [section $text NETS]
set wires [llength [regexp -all -inline {(?:ROUTED|NEW) met\d} $nets_section]]
set high [llength [regexp -all -inline {(?:ROUTED|NEW) met5} $nets_section]]
figure "signal wires above met4" "$high of $wires" 0 [expr {$high == 0}]
set stray {}
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [$box getWireShapeType]
            if {($shape eq "STRIPE" && $layer ni {met4 met5}) || ($shape eq "FOLLOWPIN" && $layer ne "met1")} {
                lappend stray $layer
            }
        }
    }
}
figure "supply straps off met4/met5, rails off met1" [llength $stray] 0 [expr {[llength $stray] == 0}]

# Scan chains: traced from each scan input, through buffers and the lockup latch, to its output
proc clock_source {net} {
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {[string match *sdlclkp* $master]} {
                    set next [[$driver findITerm CLK] getNet]
                } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
                    set next [[$driver findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]
}

# Next element of a chain: the SCD pin, latch or scan output that a net reaches through buffers
# Timing repair on the routed layout puts delay cells, buffers and inverter pairs into the chains.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match *dlxtn* $master]} {
                lappend found [list latch $inst]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[0-9a-z]*_[0-9]+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set flop_total 0
foreach inst [$block getInsts] {
    incr flop_total [is_scan_flop $inst]
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        figure "chain $chain" "no input" "stitched" 0
        continue
    }
    set net [$input getNet]
    set length 0
    set domain ""
    set crossings 0
    set latch_seen 0
    set last ""
    set end ""
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set end "fork or break after $length"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {$kind eq "latch"} {
            set latch_seen 1
            set net [[$target findITerm Q] getNet]
            continue
        }
        incr length
        set source [clock_source [[$target findITerm CLK] getNet]]
        if {$domain ne "" && $source ne $domain} {
            incr crossings
            if {!($domain eq "pclk" && $source eq "clk" && $latch_seen)} {
                set crossings 99
            }
        }
        set domain $source
        set latch_seen 0
        set last $target
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL" || $length > $flop_total} {
            set end "open Q after $length"
            break
        }
    }
    lappend lengths $length
    incr chained $length
    figure "chain $chain flip-flops" $length "to scan_out\[$chain\]" [expr {$end eq "scan_out\[$chain\]"}]
    if {$end ne "scan_out\[$chain\]"} {
        puts "check: chain $chain ends at $end: $next"
    }
    figure "chain $chain clock crossings" $crossings "<= 1, pclk to clk by latch" [expr {$crossings <= 1}]
    set synchronizer [expr {$last ne "" && [regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$last getName]]}]
    figure "chain $chain ends off a synchronizer" [expr {$synchronizer ? "no" : "yes"}] "yes" [expr {!$synchronizer}]
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    figure "chain length spread" $spread "<= 1" [expr {$spread <= 1}]
}
figure "scan flip-flops in chains" "$chained of $flop_total" "all" [expr {$chained == $flop_total && $flop_total > 0}]

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
