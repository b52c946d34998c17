# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

set misses 0
set listed_count 0
set placed_def $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)

# Known misses, listed with their reasons
set listed {}
set listing [open [file join [file dirname [info script]] listed_misses.txt]]
foreach line [split [read $listing] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] listed_revision pattern
    if {$listed_revision eq $revision} {
        lappend listed $pattern
    }
}
close $listing

proc figure {name value limit pass} {
    if {$pass} {
        set verdict ok
    } else {
        set verdict MISS
        set known 0
        foreach pattern $::listed {
            if {[string match $pattern $name]} {
                set known 1
            }
        }
        if {$known} {
            set verdict "MISS, listed"
            incr ::listed_count
        } else {
            incr ::misses
        }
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

# Add the spares, their ties and the reserved chains, which the placed design holds
set spare_area 0.0
set spare_total 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set cell [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
        incr spare_total
    }
}
set planned [expr {$revision eq "r2" ? $r2_utilization : $starting_utilization}]
set bare_utilization [expr {($cell_area + $macro_area) / $core_area}]
set utilization [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
figure "synthesized cell area, um2" [format %.0f $cell_area] "" 1
figure "spare, tie and repeater cells" $spare_total "" 1
figure "spare, tie and repeater area, um2" [format %.0f $spare_area] "" 1
figure "macro area, um2" [format %.0f $macro_area] "" 1
figure "starting utilization without the spares" [format "%.2f %%" [expr {100 * $bare_utilization}]] "" 1
figure "starting utilization over the L-core" [format "%.2f %%" [expr {100 * $utilization}]] \
    [format "%.0f %% +- 0.5, spares in" [expr {100 * $planned}]] [expr {abs($utilization - $planned) <= 0.005}]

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
# The buffers and nets between two elements are kept as the chain's own, for the spare check.
proc chain_next {net} {
    set found {}
    set start $net
    set nets [list $net]
    set via [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set reached 0
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
                set reached 1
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
                set reached 1
            } elseif {$pin eq "D" && [string match *dlxtn* $master]} {
                lappend found [list latch $inst]
                set reached 1
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[0-9a-z]*_[0-9]+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $via [$out getNet]]} {
                        dict set via [$out getNet] [list $inst $net]
                        lappend nets [$out getNet]
                    }
                }
            }
        }

        # Mark the path back to the start
        while {$reached && $net ne $start} {
            dict set ::scan_nets $net 1
            lassign [dict get $via $net] inst net
            dict set ::scan_path_cells $inst 1
        }
    }
    return $found
}

set flop_total 0
foreach inst [$block getInsts] {
    incr flop_total [is_scan_flop $inst]
}
set scan_nets [dict create]
set scan_path_cells [dict create]
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        figure "chain $chain" "no input" "stitched" 0
        continue
    }
    set net [$input getNet]
    dict set scan_nets $net 1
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

# Spare cells
set spare_kinds {ff mux nand nor inv buf diode}
set simple_kinds {nand nor inv buf}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# Output of a spare tie that drives a net, or nothing
proc tie_output {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_tie_* [[$iterm getInst] getName]]} {
            return [[$iterm getMTerm] getName]
        }
    }
    return ""
}

# Sort the instances
# Taps, fill and antenna diodes carry no logic, so no spare needs to be near them.
set skipped [concat $tap_cell sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_2]
set classes [dict create]
set spares [dict create]
set kind_of [dict create]
set spare_insts {}
set zones [dict create]
set chains [dict create]
set ties {}
set wrong_masters {}
set cells {}
set registers {}
set revision_ties [dict create]
set enable_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match spare_* $name]} {
        lappend spare_insts $inst
        if {[regexp {^spare_(ff|mux|nand|nor|inv|buf|diode)_((?:g|rf|du|c|r)\d+)_\d+$} $name -> kind zone]} {
            dict lappend spares $kind $inst
            dict set kind_of $name $kind
            dict set zones $zone 1
            set plan [list [dict get $spare_masters $kind] [dict get $spare_general_masters $kind]]
        } elseif {[regexp {^spare_chain(\d+)_(\d+)$} $name -> chain stage]} {
            dict set chains $chain $stage $inst
            set plan [list $spare_chain_buffer]
        } elseif {[string match spare_tie_* $name]} {
            lappend ties $inst
            set plan [list [dict get $spare_masters tie]]
        } else {
            set plan ""
        }
        if {$master_name ni $plan} {
            lappend wrong_masters $name
        }
        continue
    }
    if {![dict exists $classes $master_name]} {
        set class logic
        if {[$master isBlock]} {
            set class macro
        }
        foreach pattern $skipped {
            if {[string match $pattern $master_name]} {
                set class physical
            }
        }
        dict set classes $master_name [list $class [regexp {__s?df} $master_name] [expr {[$master findMTerm SCE] ne "NULL"}]]
    }
    lassign [dict get $classes $master_name] class register enable
    if {$class ne "logic"} {
        continue
    }
    lappend cells $inst
    if {$register} {
        lappend registers $inst
    }
    if {$enable} {
        lappend enable_pins [$inst findITerm SCE]
    }
    if {$master_name eq [dict get $spare_masters tie]
            && [regexp {^u_regs\.u_core\.u_rev\.g_bit\[(\d+)\]\.u_tie$} [string map {\\ {}} $name] -> bit]} {
        dict set revision_ties $bit $inst
    }
}
set general [llength [lsearch -all -regexp [dict keys $zones] {^g}]]
set counts {}
foreach kind $spare_kinds {
    set n [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    lappend counts "$kind $n"
}
puts "check: spares by kind: [join $counts {, }], ties [llength $ties]"
figure "general spare clusters" $general "" 1
figure "spare cells on their masters" [llength $wrong_masters] 0 [expr {[llength $wrong_masters] == 0}]
if {[llength $wrong_masters]} {
    puts "check: spares on other masters: [lrange $wrong_masters 0 9]"
}

# Base or changed layout
# A spare input on a net that no spare tie drives means the metal change has used the spares.
set used_inputs 0
set open_inputs 0
foreach name [dict keys $kind_of] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open_inputs [expr {[dict get $kind_of $name] ne "diode"}]
        } elseif {[tie_output $net] eq ""} {
            incr used_inputs
        }
    }
}
dict for {chain stages} $chains {
    if {[dict exists $stages 0]} {
        set net [[[dict get $stages 0] findITerm A] getNet]
        if {$net ne "NULL" && [tie_output $net] eq ""} {
            incr used_inputs
        }
    }
}
set changed [expr {$used_inputs > 0}]
if {$changed} {
    puts "check: $used_inputs spare inputs on signal nets, taken for a layout with the metal change"
} else {
    puts "check: no spare input on a signal net, taken for the base"
}

# Anchors of the local kits, as the spare stage chose them
# Each is the median of its registers as placed there, or the nearest free place to it.
proc median {patterns} {
    set xs {}
    set ys {}
    foreach inst $::registers {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [center $inst] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    set n [llength $xs]
    if {$n == 0} {
        return {}
    }
    list [lindex [lsort -integer $xs] [expr {$n / 2}]] [lindex [lsort -integer $ys] [expr {$n / 2}]] $n
}
set planned [dict create]
if {[info exists ::env(CHECK_ANCHORS)] && [file readable $::env(CHECK_ANCHORS)]} {
    set file [open $::env(CHECK_ANCHORS)]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[scan $line "%s %f %f %d" zone x y count] != 4} {
            puts "check: FAIL, unparsed anchor line: $line"
            exit 1
        }
        dict set planned $zone [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    close $file
}
set anchors [dict create]
foreach {zone patterns} [list register_file $spare_register_file scale_code $spare_scale_code] {
    set point [median $patterns]
    figure "[string map {_ { }} $zone] anchor, registers" [expr {[llength $point] ? [lindex $point 2] : 0}] "> 0" [llength $point]
    figure "[string map {_ { }} $zone] anchor, planned" [expr {[dict exists $planned $zone] ? "read" : "missing"}] "read" \
        [dict exists $planned $zone]
    if {[llength $point] && [dict exists $planned $zone]} {
        lassign [dict get $planned $zone] ax ay
        puts [format "check: %s median of the registers at (%.1f, %.1f), %.1f um from the anchor" [string map {_ { }} $zone] \
            [um [lindex $point 0]] [um [lindex $point 1]] [um [expr {hypot([lindex $point 0] - $ax, [lindex $point 1] - $ay)}]]]
        set point [list $ax $ay]
        dict set anchors $zone $point
        puts [format "check: %s anchor at (%.1f, %.1f)" [string map {_ { }} $zone] [um [lindex $point 0]] [um [lindex $point 1]]]
    }
}

# General kit
# Spares go in buckets as wide as the reach. The search grows ring by ring until no nearer spare
# can lie outside the rings searched.
set reach 100
set bucket [expr {round($reach * $dbu)}]
array set buckets {}
foreach kind $spare_kinds {
    if {![dict exists $spares $kind]} {
        continue
    }
    foreach inst [dict get $spares $kind] {
        lassign [center $inst] x y
        lappend buckets($kind,[expr {$x / $bucket}],[expr {$y / $bucket}]) $x $y
    }
}
set rings [expr {max(($east - $west) / $bucket, ($north - $south) / $bucket) + 1}]
array set around {}

proc nearest {kind x y} {
    upvar #0 buckets buckets bucket bucket rings rings
    set i [expr {$x / $bucket}]
    set j [expr {$y / $bucket}]
    set best -1
    for {set r 0} {$r <= $rings} {incr r} {
        for {set a [expr {$i - $r}]} {$a <= $i + $r} {incr a} {
            set step [expr {($a == $i - $r || $a == $i + $r) ? 1 : 2 * $r}]
            for {set b [expr {$j - $r}]} {$b <= $j + $r} {incr b $step} {
                if {![info exists buckets($kind,$a,$b)]} {
                    continue
                }
                foreach {sx sy} $buckets($kind,$a,$b) {
                    set d [expr {hypot($sx - $x, $sy - $y)}]
                    if {$best < 0 || $d < $best} {
                        set best $d
                    }
                }
            }
        }
        if {$best >= 0 && $best <= $r * $bucket} {
            break
        }
    }
    return $best
}

# Spares of the buckets around each bucket, gathered once
proc around {kind i j} {
    upvar #0 buckets buckets around around
    if {![info exists around($kind,$i,$j)]} {
        set points {}
        for {set a [expr {$i - 1}]} {$a <= $i + 1} {incr a} {
            for {set b [expr {$j - 1}]} {$b <= $j + 1} {incr b} {
                if {[info exists buckets($kind,$a,$b)]} {
                    lappend points {*}$buckets($kind,$a,$b)
                }
            }
        }
        set around($kind,$i,$j) $points
    }
    return $around($kind,$i,$j)
}

# Nearest spare of a kind: the buckets around first, the wider search only past the reach
proc nearest_spare {kind x y} {
    set best -1
    foreach {sx sy} [around $kind [expr {$x / $::bucket}] [expr {$y / $::bucket}]] {
        set d [expr {hypot($sx - $x, $sy - $y)}]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    if {$best < 0 || $best > $::bucket} {
        set best [nearest $kind $x $y]
    }
    return $best
}

# The kit serves the cells of the synthesized netlist, named as synthesis named them; the buffers
# that layout adds later stand on those cells' nets. Cells in the placement blockages and the
# spares' keep-out boxes are left out too: those areas are kept free of logic for the wires.
set blocked_boxes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach {x0 y0 x1 y1} $spare_keepouts {
    lappend blocked_boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}
set kit_cells {}
set added_by_layout 0
foreach inst $cells {
    if {![regexp {^(u_|_\d+_$)} [string map {\\ {}} [$inst getName]]]} {
        incr added_by_layout
        continue
    }
    lassign [center $inst] x y
    set inside 0
    foreach box $blocked_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend kit_cells $inst
    }
}
puts "check: general kit over [llength $kit_cells] cells of synthesis, $added_by_layout added by layout and [expr {[llength $cells] - [llength $kit_cells] - $added_by_layout}] in blockages and keep-outs left out"
set worst [dict create]
set beyond [dict create]
foreach kind $spare_kinds {
    dict set worst $kind {-1 ""}
    dict set beyond $kind 0
}
set present [lmap kind $spare_kinds { if {[dict exists $spares $kind]} { set kind } else continue }]
foreach kind $spare_kinds {
    if {$kind ni $present} {
        dict set beyond $kind [llength $kit_cells]
    }
}
foreach inst $kit_cells {
    lassign [center $inst] x y
    foreach kind $present {
        set d [nearest_spare $kind $x $y]
        if {$d < 0 || $d > $bucket} {
            dict incr beyond $kind
        }
        if {$d < 0 || $d > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list [expr {$d < 0 ? 1e12 : $d}] $inst]
        }
    }
}
foreach kind $spare_kinds {
    lassign [dict get $worst $kind] d inst
    set value [expr {$d < 0 || $d >= 1e12 ? "none" : [format %.1f [um $d]]}]
    figure "nearest spare $kind, worst, um" $value "<= $reach" [expr {[dict get $beyond $kind] == 0}]
    if {$inst ne ""} {
        lassign [center $inst] x y
        puts [format "check:   worst for %s at %s (%.1f, %.1f), %d cells beyond" \
            $kind [$inst getName] [um $x] [um $y] [dict get $beyond $kind]]
    }
}

# Local kits, counted by name whether used or not
set zone_reach 150
foreach {zone needs} {register_file {ff 16 mux 16 simple 40} scale_code {mux 8 simple 16}} {
    if {![dict exists $anchors $zone]} {
        figure "spares near the [string map {_ { }} $zone]" "no anchor" "" 0
        continue
    }
    lassign [dict get $anchors $zone] ax ay
    set found [dict create ff 0 mux 0 simple 0]
    dict for {kind insts} $spares {
        set group [expr {$kind in $simple_kinds ? "simple" : $kind}]
        foreach inst $insts {
            lassign [center $inst] x y
            if {[dict exists $found $group] && [um [expr {hypot($x - $ax, $y - $ay)}]] <= $zone_reach} {
                dict incr found $group
            }
        }
    }
    foreach {group need} $needs {
        set label [dict get {ff flip-flops mux muxes simple "simple gates"} $group]
        figure "spare $label near the [string map {_ { }} $zone]" [dict get $found $group] \
            ">= $need within $zone_reach" [expr {[dict get $found $group] >= $need}]
    }
}

# Reserved chains
figure "reserved chains" [dict size $chains] $spare_chains [expr {[dict size $chains] == $spare_chains}]
set step_limit 260
set chains_used 0
foreach chain [lsort -integer [dict keys $chains]] {
    set stages [dict get $chains $chain]
    set order [lsort -integer [dict keys $stages]]
    set linked [expr {[lindex $order 0] == 0 && [lindex $order end] == [llength $order] - 1}]
    set worst 0.0
    set previous ""
    set cut ""
    foreach stage $order {
        set inst [dict get $stages $stage]
        if {$previous ne ""} {
            set out [[$previous findITerm X] getNet]
            if {$out eq "NULL" || [[$inst findITerm A] getNet] ne $out} {
                # After the change, a chain taken off part way along is cut behind the tap: the
                # next repeater is tied low again and the tap drives the change's loads
                if {$changed && $cut eq "" && $out ne "NULL" && [loads_of $out] > 0
                        && [tie_output [[$inst findITerm A] getNet]] eq "LO"} {
                    set cut [lindex $order [expr {[lsearch $order $stage] - 1}]]
                } else {
                    set linked 0
                }
            }
            lassign [center $previous] x0 y0
            lassign [center $inst] x1 y1
            set worst [expr {max($worst, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
        }
        set previous $inst
    }
    if {$cut ne ""} {
        puts "check: chain $chain is tapped at repeater $cut and cut behind it by the change"
    }
    figure "chain $chain repeaters, longest step, um" [format "%d, %.1f" [llength $order] $worst] \
        "linked, <= $step_limit" [expr {$linked && $worst <= $step_limit}]

    # Ends near the anchors
    set distances {}
    foreach inst [list [dict get $stages [lindex $order 0]] [dict get $stages [lindex $order end]]] \
            zone {register_file scale_code} {
        if {[dict exists $anchors $zone]} {
            lassign [dict get $anchors $zone] ax ay
            lassign [center $inst] x y
            lappend distances [um [expr {hypot($x - $ax, $y - $ay)}]]
        } else {
            lappend distances 1e9
        }
    }
    figure "chain $chain ends to the anchors, um" [format "%.1f, %.1f" {*}$distances] \
        "<= $zone_reach each" [expr {[tcl::mathfunc::max {*}$distances] <= $zone_reach}]

    # First input tied and last output open, or both in use after the change
    set input [[[dict get $stages [lindex $order 0]] findITerm A] getNet]
    set output [[[dict get $stages [lindex $order end]] findITerm X] getNet]
    set tied [expr {[tie_output $input] eq "LO"}]
    set open [expr {$output eq "NULL" || [loads_of $output] == 0}]

    # A change may also take a signal off a repeater part way along, leaving the rest unloaded
    set tapped [expr {$cut ne ""}]
    foreach stage [lrange $order 0 end-1] {
        set net [[[dict get $stages $stage] findITerm X] getNet]
        if {$net ne "NULL" && [loads_of $net] > 1} {
            set tapped 1
        }
    }
    if {$tied && $open} {
        set state "tied, open"
    } elseif {$changed && !$tied && $input ne "NULL" && (!$open || $tapped)} {
        set state "in use"
        incr chains_used
    } else {
        set state [format "%s, %s" [expr {$tied ? "tied" : ($input eq "NULL" ? "unconnected" : "driven")}] \
            [expr {$open ? "open" : "loaded"}]]
    }
    figure "chain $chain first input, last output" $state \
        [expr {$changed ? "tied, open or in use" : "tied, open"}] [expr {$state in {"tied, open" "in use"}}]
}
if {$changed} {
    figure "reserved chains in use" $chains_used "" 1
}

# Revision ties, found above on the tie master only
set good 0
set value 0
set faults {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $revision_ties $bit]} {
        lappend faults "bit $bit missing"
        continue
    }
    set inst [dict get $revision_ties $bit]
    set driving {}
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [loads_of $net] > 0} {
            lappend driving $pin
        }
    }
    if {[llength $driving] != 1} {
        lappend faults "bit $bit drives from [expr {[llength $driving] ? [join $driving { and }] : {neither output}}]"
    } else {
        incr good
        set value [expr {$value | (([lindex $driving 0] eq "HI") << $bit)}]
    }
}
figure "revision ties, one output driving" "$good of 8" 8 [expr {$good == 8}]
if {[llength $faults]} {
    puts "check: revision ties: [join $faults {, }]"
} else {
    figure "revision from the ties" [format 0x%02X $value] "" 1
}

# Spares outside the scan chains
# Scan nets are the chains' own nets, traced above, and the scan enable from its port to every
# SCE pin through the buffers of its tree.
set enable_nets [dict create]
set pending {}
set port [$block findBTerm scan_en]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    lappend pending [$port getNet]
}
foreach iterm $enable_pins {
    if {[$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $enable_nets $net]} {
        continue
    }
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master]} {
            set input [[[$iterm getInst] findITerm A] getNet]
            if {$input ne "NULL"} {
                lappend pending $input
            }
        }
    }
}
set on_scan {}
set scan_flops {}
foreach inst $spare_insts {
    set name [$inst getName]
    if {[is_scan_flop $inst]} {
        lappend scan_flops $name
    }
    if {[dict exists $scan_path_cells $inst]} {
        lappend on_scan $name
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([dict exists $scan_nets $net] || [dict exists $enable_nets $net])} {
            lappend on_scan $name
            break
        }
    }
}
figure "spare scan flip-flops" [llength $scan_flops] 0 [expr {[llength $scan_flops] == 0}]
figure "spares on scan or scan-enable nets" [llength $on_scan] 0 [expr {[llength $on_scan] == 0}]
if {[llength $on_scan]} {
    puts "check: spares on scan nets: [lrange $on_scan 0 9]"
}

# Spare pins: ties and clock on the base, free spares after the change
# Inputs sit on a spare tie's low output, resets on its high output, clocks on clk through the
# tree, diode pins on nothing; outputs drive nothing.
set planned_pins 0
set pins 0
set open_outputs 0
set outputs 0
set free 0
set clock_faults 0
set faults {}
dict for {name kind} $kind_of {
    set inst [$block findInst $name]
    set spare_free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            incr outputs
            set open [expr {$net eq "NULL" || [loads_of $net] == 0}]
            incr open_outputs $open
            set spare_free [expr {$spare_free && $open}]
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        incr pins
        if {$pin eq "CLK"} {
            set ok [expr {$net ne "NULL" && [clock_source $net] eq "clk"}]
            incr clock_faults [expr {!$ok}]
        } elseif {$kind eq "diode"} {
            set ok [expr {$net eq "NULL"}]
            set spare_free [expr {$spare_free && $ok}]
        } else {
            set ok [expr {[tie_output $net] eq ($pin eq "RESET_B" ? "HI" : "LO")}]
            set spare_free [expr {$spare_free && [tie_output $net] ne ""}]
        }
        incr planned_pins $ok
        if {!$ok && [llength $faults] < 10} {
            lappend faults $name/$pin
        }
    }
    incr free $spare_free
}
set flops [expr {[dict exists $spares ff] ? [llength [dict get $spares ff]] : 0}]
figure "spare clock pins on clk" "[expr {$flops - $clock_faults}] of $flops" "all" [expr {$clock_faults == 0}]
if {$changed} {
    figure "spares still free" "$free of [dict size $kind_of]" "" 1
    figure "spare inputs left unconnected" $open_inputs 0 [expr {$open_inputs == 0}]
} else {
    figure "spare input pins tied as planned" "$planned_pins of $pins" "all" [expr {$planned_pins == $pins}]
    figure "spare outputs open" "$open_outputs of $outputs" "all" [expr {$open_outputs == $outputs}]
    if {$planned_pins != $pins} {
        puts "check: spare pins off their ties: $faults"
    }
}

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
if {$listed_count} {
    puts "check: PASS but for $listed_count listed misses (scripts/listed_misses.txt)"
} else {
    puts "check: PASS"
}
