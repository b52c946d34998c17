# Spare cells and reserved connections
# Sourced by the scan stitching stage once the chains are built, so no spare joins a chain.
# Needs block, db, dbu and add_cell from that stage.

set spare_inputs [dict create ff {D} mux {A0 A1 S} nand {A B} nor {A B} inv {A} buf {A} diode {}]
set spare_cells {}
set spare_nets {}
set spare_count 0
set avoid_corners 0
set cluster_points {}

# Places where standard cells may go
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
set halo [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set tight_macros {}
set tight [expr {round($spare_tight_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tight_macros [list [expr {[$box xMin] - $tight}] [expr {[$box yMin] - $tight}] \
            [expr {[$box xMax] + $tight}] [expr {[$box yMax] + $tight}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend tight_macros [list [expr {[$box xMin] - $tight}] [expr {[$box yMin] - $tight}] \
        [expr {[$box xMax] + $tight}] [expr {[$box yMax] + $tight}]]
}
set keepouts {}
foreach {x0 y0 x1 y1} $spare_keepouts {
    lappend keepouts [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}
set relaxed 0
set beside_driver 0
set corners {}
set tight_corners {}
set corner [expr {round($spare_corner_keepout * $dbu)}]
set tight_corner [expr {round($spare_tight_corner_keepout * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            foreach y [list [$box yMin] [$box yMax]] {
                lappend corners [list [expr {$x - $corner}] [expr {$y - $corner}] [expr {$x + $corner}] [expr {$y + $corner}]]
                lappend tight_corners [list [expr {$x - $tight_corner}] [expr {$y - $tight_corner}] \
                    [expr {$x + $tight_corner}] [expr {$y + $tight_corner}]]
            }
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc free_point {x y} {
    if {!$::beside_driver} {
        foreach box $::keepouts {
            if {[inside $x $y $box]} {
                return 0
            }
        }
    }
    set on_row 0
    foreach box $::rows {
        if {[inside $x $y $box]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box [expr {$::relaxed ? $::tight_macros : $::macros}] {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    if {($::avoid_corners || $::relaxed) && !$::beside_driver} {
        foreach box [expr {$::relaxed ? $::tight_corners : $::corners}] {
            if {[inside $x $y $box]} {
                return 0
            }
        }
    }
    return 1
}

# Nearest free point, searched on rings of growing size
proc nearest_free {x y reach} {
    set step [expr {round(5.0 * $::dbu)}]
    if {[free_point $x $y]} {
        return [list $x $y]
    }
    for {set ring 1} {$ring * $step <= $reach} {incr ring} {
        set best {}
        set best_distance 0
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[free_point $px $py]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $px $py]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return {}
}

# Tie net pair of a group of spares
proc new_tie {name x y {masters ""}} {
    if {$masters eq ""} {
        set masters $::spare_masters
    }
    set tie [add_cell [dict get $masters tie] $name $x $y]
    set low [odb::dbNet_create $::block ${name}_low]
    set high [odb::dbNet_create $::block ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    lappend ::spare_nets $low $high
    lappend ::spare_cells $tie
    list $low $high
}

# One cluster of spares: inputs tied low, resets tied high, flip-flops on the core clock
# The flip-flops hang on clk before the tree is built, so the tree builder balances them with
# the registers and a change never has to reach a clock net in metal.
proc add_cluster {zone x y kit {masters ""}} {
    if {$masters eq ""} {
        set masters $::spare_masters
    }
    set clock [$::block findNet clk]
    set ties 0
    set loads $::spare_tie_fanout
    set index 0
    foreach {kind count} $kit {
        for {set n 0} {$n < $count} {incr n} {
            if {$loads >= $::spare_tie_fanout} {
                lassign [new_tie spare_tie_${zone}_$ties $x $y $masters] low high
                incr ties
                set loads 0
            }
            set inst [add_cell [dict get $masters $kind] spare_${kind}_${zone}_$index \
                [expr {$x + round(($index % 8 - 4) * 3.0 * $::dbu)}] [expr {$y + round(($index / 8) * 2.72 * $::dbu)}]]
            incr index
            foreach pin [dict get $::spare_inputs $kind] {
                [$inst findITerm $pin] connect $low
                incr loads
            }
            if {$kind eq "ff"} {
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm CLK] connect $clock
                incr loads
            }
            lappend ::spare_cells $inst
            incr ::spare_count
        }
    }
}

# Middle of the flip-flops whose names match
# The median, not the mean, since a group can sit in two places with a memory between them.
proc register_centre {patterns} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![regexp {__s?df} [[$inst getMaster] getName]]} {
            continue
        }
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
        stage_fail "no flip-flop matches $patterns"
    }
    set middle [expr {$n / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $n
}

# Anchors of the local kits
# A group split by a memory or the passage can have its median where no cell may stand, so the
# anchor then moves to the nearest free place. The floorplan check reads the anchors from here.
lassign [register_centre $spare_register_file] file_median_x file_median_y file_count
lassign [register_centre $spare_scale_code] code_median_x code_median_y code_count
set anchors [open $out_dir/spare_anchors.txt w]
foreach {zone median_x median_y count} [list register_file $file_median_x $file_median_y $file_count \
        scale_code $code_median_x $code_median_y $code_count] {
    set point [nearest_free $median_x $median_y [expr {round($spare_anchor_reach * $dbu)}]]
    if {$point eq ""} {
        stage_fail "no free place within $spare_anchor_reach um of the $zone median"
    }
    lassign $point anchor_x anchor_y
    puts $anchors [format "%s %.3f %.3f %d %.3f %.3f" $zone [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] \
        $count [expr {$median_x / double($dbu)}] [expr {$median_y / double($dbu)}]]
    if {$zone eq "register_file"} {
        lassign $point file_x file_y
    } else {
        lassign $point code_x code_y
    }
}
close $anchors
puts [format "spares: register file at (%.1f, %.1f) from %d flip-flops, scale code at (%.1f, %.1f) from %d" \
    [expr {$file_x / double($dbu)}] [expr {$file_y / double($dbu)}] $file_count \
    [expr {$code_x / double($dbu)}] [expr {$code_y / double($dbu)}] $code_count]

# Local kits
foreach {zone anchor_x anchor_y kit offsets} [list rf $file_x $file_y $spare_file_kit $spare_file_offsets \
        du $code_x $code_y $spare_code_kit $spare_code_offsets] {
    set number 0
    foreach {dx dy} $offsets {
        set point [nearest_free [expr {$anchor_x + round($dx * $dbu)}] [expr {$anchor_y + round($dy * $dbu)}] \
            [expr {round(100.0 * $dbu)}]]
        if {$point eq ""} {
            stage_fail "no free place for the $zone kit near its anchor"
        }
        add_cluster $zone$number {*}$point $kit
        incr number
    }
}

# Kits beside single registers
# A register whose next state a change may alter gets a small kit beside the driver of its D
# input, so that the gate which takes over that input sits by its present driver, whatever that
# driver's size: a weak driver of the base cannot reach a spare far off within the slew limit.
# These keep only the tight clearance from the memories, since such a register can sit in a
# narrow strip, and may stand in the keep-out boxes and by memory corners, where read-data
# registers of the second revision and their drivers lie: an o21ai_0 there drove a mux 29 and
# 60 um off, where the corners had pushed its kit, at 0.79 and 0.81 ns. Four small cells with
# tied inputs add no wire that crosses the passage or turns round the corner.
proc d_driver {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set relaxed 1
set beside_driver 1
set register_kits 0
set kit_places [open $out_dir/spare_register_kits.txt w]
foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_register_kits {
        if {[string match $pattern $name]} {
            set driver [d_driver $inst]
            if {$driver eq ""} {
                stage_fail "no driver of the D input of $name"
            }
            lassign [center $driver] x y
            set point [nearest_free $x $y [expr {round(150.0 * $dbu)}]]
            if {$point eq ""} {
                stage_fail "no free place for a kit beside the driver of $name"
            }
            add_cluster r$register_kits {*}$point $spare_register_kit
            puts $kit_places [format "r%d %s %s %.1f %.1f" $register_kits $name [$driver getName] \
                [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
            incr register_kits
            break
        }
    }
}
close $kit_places
set relaxed 0
set beside_driver 0
puts "spares: $register_kits kits beside single registers"

# General kit on a square grid over the core
# Only these keep off the memory corners; the local kits and the chains go where their ends are.
set avoid_corners 1
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set clusters 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set point [nearest_free $x $y [expr {$pitch / 2}]]
        if {$point eq ""} {
            continue
        }
        add_cluster g$clusters {*}$point $spare_general_kit $spare_general_masters
        lappend cluster_points $point
        incr clusters
    }
}
puts "spares: $clusters general clusters at a pitch of $spare_pitch um"
set avoid_corners 0

# More clusters where cells lie beyond the cover of the grid
# Narrow strips beside memories have no place that keeps the clearances above, so a cluster there
# stands only clear of the memories and off the placement blockages. Cells that global placement
# left over a memory or in a blockage are passed over: legalization moves the first out, and the
# second are buffers of nets that pass through the channels.
set bucket [expr {round(100.0 * $dbu)}]
set radius [expr {$spare_cover_radius * $dbu}]
set buckets [dict create]
proc add_point {point} {
    lassign $point x y
    dict lappend ::buckets "[expr {$x / $::bucket}],[expr {$y / $::bucket}]" $point
}
proc covered {x y} {
    set bx [expr {$x / $::bucket}]
    set by [expr {$y / $::bucket}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $::buckets $key]} {
                continue
            }
            foreach point [dict get $::buckets $key] {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::radius} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach point $cluster_points {
    add_point $point
}
set exact_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend exact_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend exact_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend exact_boxes {*}$keepouts
set relaxed 1
set added 0
set uncovered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    lassign [center $inst] x y
    if {[covered $x $y]} {
        continue
    }
    set over 0
    foreach box $exact_boxes {
        if {[inside $x $y $box]} {
            set over 1
            break
        }
    }
    if {$over} {
        continue
    }
    lappend uncovered [list $x $y [$inst getName]]
}

# Each new cluster goes to the middle of the uncovered cells around the first one left
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y name
    set sx 0
    set sy 0
    set n 0
    foreach cell $uncovered {
        if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $radius} {
            incr sx [lindex $cell 0]
            incr sy [lindex $cell 1]
            incr n
        }
    }
    set point [nearest_free [expr {$sx / $n}] [expr {$sy / $n}] [expr {round(150.0 * $dbu)}]]
    if {$point eq "" || hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $radius} {
        set point [nearest_free $x $y [expr {round(150.0 * $dbu)}]]
    }
    if {$point eq ""} {
        stage_fail "no free place for a spare cluster near $name"
    }
    add_cluster g$clusters {*}$point $spare_general_kit $spare_general_masters
    add_point $point
    incr clusters
    incr added
    set first [lindex $uncovered 0]
    set uncovered [lmap cell $uncovered { if {[covered [lindex $cell 0] [lindex $cell 1]]} continue else { set cell } }]
    if {[lindex $uncovered 0] eq $first} {
        set uncovered [lrange $uncovered 1 end]
    }
}
set relaxed 0
puts "spares: $added general clusters added where the grid left cells uncovered"

# Reserved chains from the register file to the scale code
# Each is a row of buffers about the spacing apart, the first input tied low and the last
# output left open, so a change reaches across the die through repeaters that are already routed.
# The chains run from the register file to a corridor a little above the scale code, east along
# it, and down to the scale code. The corridor keeps them off the quantizer memory's north edge,
# where the global route of the second revision has no track to spare.
proc distance_between {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The corridor keeps the middle of the passage between the quantizer memory's clearance and the
# notch, where the chains cross the keep-out box above that memory at one height: a chain whose
# exit side fell into the memory's clearance was pushed up there, and its step over the box grew
# by the rise (284 um in the second revision, run 29). Without such a passage it stands the rise
# above the scale code.
set outline [open $out_dir/outline.tcl]
regexp {set notch_y ([0-9.]+)} [read $outline] -> notch_y
close $outline
set corridor_y [expr {$code_y + round($spare_chain_rise * $dbu)}]
set quant [$block findInst u_quant_mem.u_macro]
if {$quant ne "NULL"} {
    set passage_low [expr {[[$quant getBBox] yMax] + round($spare_macro_clearance * $dbu)}]
    set passage_high [expr {round($notch_y * $dbu)}]
    if {$passage_high - $passage_low >= round($spare_chains * $spare_chain_separation * $dbu)} {
        set corridor_y [expr {($passage_low + $passage_high) / 2}]
    }
}

proc path_points {} {
    set middle_y $::corridor_y
    list [list $::file_x $::file_y] [list $::file_x $middle_y] [list $::code_x $middle_y] [list $::code_x $::code_y]
}

proc along_path {distance} {
    set points [path_points]
    for {set leg 0} {$leg < 3} {incr leg} {
        lassign [lindex $points $leg] x0 y0
        lassign [lindex $points [expr {$leg + 1}]] x1 y1
        set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg_length || $leg == 2} {
            set fraction [expr {$leg_length ? min(1.0, $distance / double($leg_length)) : 0.0}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $leg_length}]
    }
}

set length 0
set points [path_points]
for {set leg 0} {$leg < 3} {incr leg} {
    set length [expr {$length + [distance_between [lindex $points $leg] [lindex $points [expr {$leg + 1}]]]}]
}
# Stops of one chain along the path: a repeater just before and just after each stretch that
# runs through a keep-out box, where no repeater may stand, and the free stretches between split
# evenly at the spacing. Interior stops of a free stretch are staggered; stops at a box are not, so
# each chain's step over the box is the box's width and two margins.
proc in_keepout {x y} {
    foreach box $::keepouts {
        if {[inside $x $y $box]} {
            return 1
        }
    }
    return 0
}
proc chain_stops {offset stagger} {
    set sample [expr {round(1.0 * $::dbu)}]
    set margin [expr {round($::spare_chain_box_margin * $::dbu)}]
    set spacing [expr {$::spare_chain_spacing * $::dbu}]
    # Stretches of the path inside a box
    set inside_from ""
    set boxes {}
    for {set d 0} {$d <= $::length} {incr d $sample} {
        lassign [along_path $d] px py
        set in [in_keepout [expr {$px + $offset}] [expr {$py + $offset}]]
        if {$in && $inside_from eq ""} {
            set inside_from $d
        } elseif {!$in && $inside_from ne ""} {
            lappend boxes [list [expr {$inside_from - $margin}] [expr {$d + $margin}]]
            set inside_from ""
        }
    }
    if {$inside_from ne ""} {
        stage_fail "the reserved chains end inside a keep-out box"
    }
    # Fixed stops: the ends and each box's entry and exit
    set fixed [list 0]
    foreach stretch $boxes {
        lappend fixed {*}$stretch
    }
    lappend fixed $::length
    set stops {}
    foreach {from to} $fixed {
        if {$to < $from} {
            stage_fail "keep-out boxes on the chains' path lie too close together"
        }
        set parts [expr {max(1, int(ceil(($to - $from) / $spacing)))}]
        for {set k 0} {$k < $parts} {incr k} {
            set d [expr {round($from + $k * ($to - $from) / double($parts))}]
            if {$k > 0} {
                incr d $stagger
            }
            lappend stops $d
        }
        lappend stops $to
    }
    # A box's exit and the next stretch's start are one stop
    set unique {}
    foreach d $stops {
        if {![llength $unique] || $d != [lindex $unique end]} {
            lappend unique $d
        }
    }
    return $unique
}

lassign [new_tie spare_tie_chain $file_x $file_y] chain_low chain_high
set stage_counts {}
for {set chain 0} {$chain < $spare_chains} {incr chain} {
    set offset [expr {round(($chain - ($spare_chains - 1) / 2.0) * $spare_chain_separation * $dbu)}]
    set stops [chain_stops $offset [expr {round($chain * $spare_chain_stagger * $dbu)}]]
    set stages [llength $stops]
    lappend stage_counts $stages
    set previous $chain_low
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [along_path [lindex $stops $stage]] px py
        set point [nearest_free [expr {$px + $offset}] [expr {$py + $offset}] [expr {round(150.0 * $dbu)}]]
        if {$point eq ""} {
            stage_fail "no free place for repeater $stage of chain $chain"
        }
        set inst [add_cell $spare_chain_buffer spare_chain${chain}_$stage {*}$point]
        [$inst findITerm A] connect $previous
        lappend spare_cells $inst
        if {$stage < $stages - 1} {
            set previous [odb::dbNet_create $block spare_chain${chain}_net$stage]
            [$inst findITerm X] connect $previous
            lappend spare_nets $previous
        }
    }
}
puts "spares: $spare_chains chains of [join [lsort -unique -integer $stage_counts] { or }] repeaters over [format %.0f [expr {$length / double($dbu)}]] um"

# Repeater kits along the chains' path
# A change's nets between the two parts of the register file take their repeaters here. The kits
# stop short of the notch's inner corner: east of it the path runs above the quantizer memory,
# where the global route has no track to spare, and only the chains go on.
set outline [open $out_dir/outline.tcl]
regexp {set notch_x ([0-9.]+)} [read $outline] -> notch_x
close $outline
set corridor_end [expr {round(($notch_x - $spare_macro_clearance) * $dbu)}]
set corridor_kits [expr {int(ceil($length / ($spare_corridor_spacing * $dbu)))}]
set placed_kits 0
for {set kit 0} {$kit <= $corridor_kits} {incr kit} {
    lassign [along_path [expr {round($kit * $length / double($corridor_kits))}]] px py
    if {$px > $corridor_end} {
        continue
    }
    set point [nearest_free $px [expr {$py - round(($spare_chains / 2.0 + 2) * $spare_chain_separation * $dbu)}] \
        [expr {round(150.0 * $dbu)}]]
    if {$point eq ""} {
        stage_fail "no free place for repeater kit $kit"
    }
    add_cluster c$kit {*}$point $spare_corridor_kit
    incr placed_kits
}
puts "spares: $placed_kits repeater kits along the chains"

# Keep the spares, ties and chains through every repair
foreach item [concat $spare_cells $spare_nets] {
    $item setDoNotTouch 1
}

# Report
set area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d spare cells, %d cells in all with ties and repeaters, %.0f um2" \
    $spare_count [llength $spare_cells] $area]
