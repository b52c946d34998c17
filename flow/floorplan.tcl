# Floorplan

source [file join [file dirname [info script]] common.tcl]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_nearest {value step} {
    expr {round($value / $step) * $step}
}

# Area of the L-shaped core: the south band over the full width and the north-west block
proc l_core_area {width height notch_x notch_y} {
    set south [expr {($width - 2 * $::core_margin_x) * ($notch_y - 2 * $::core_margin_y)}]
    set north_west [expr {($notch_x - 2 * $::core_margin_x) * ($height - $notch_y)}]
    expr {$south + $north_west}
}

# Read the netlist and its constraints
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells of %.0f um2, macros %.0f um2" $cell_count $cell_area $macro_area]

# Size the outline for the starting utilization
# The die is a box of about 1.6:1 whose north-east quarter is notched; rows and
# outline edges stay on the row height and on the met4 pitch.
if {$sized_cell_area eq ""} {
    set sizing_area $cell_area
} else {
    set sizing_area $sized_cell_area
}
set target_area [expr {($sizing_area + $macro_area) / $starting_utilization}]
set rows 2
while 1 {
    set south_rows [expr {($rows + 1) / 2}]
    set die_height [expr {2 * $core_margin_y + $rows * $row_height}]
    set notch_y [expr {2 * $core_margin_y + $south_rows * $row_height}]
    set die_width [snap_nearest [expr {$aspect_ratio * $die_height}] $outline_step_x]
    set notch_x [snap_nearest [expr {$die_width / 2}] $outline_step_x]
    set core_area [l_core_area $die_width $die_height $notch_x $notch_y]
    if {$core_area >= $target_area} {
        break
    }
    incr rows
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set r2_strip [snap_nearest [expr {(1 - $starting_utilization / $r2_utilization) * $core_area / $core_height}] $outline_step_x]
puts [format "floorplan: die %.2f x %.2f um, notch corner at (%.2f, %.2f), L-core %.0f um2" \
    $die_width $die_height $notch_x $notch_y $core_area]
puts [format "floorplan: starting utilization %.2f %%, second revision strip %.2f um" [expr {100 * $utilization}] $r2_strip]

# Cede the west strip in the second revision
if {$revision eq "r2"} {
    set west $r2_strip
} else {
    set west 0.0
}

# Make the die, core and rows
set die [list $west 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height $west $die_height]
set core [list \
    [expr {$west + $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
    [expr {$notch_x - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
    [expr {$notch_x - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    [expr {$west + $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site -die_area $die -core_area $core

# Lay the routing tracks at the same places in both revisions
foreach {layer pitch_x offset_x pitch_y offset_y} {
    li1  0.46 0.23 0.34 0.17
    met1 0.34 0.17 0.34 0.17
    met2 0.46 0.23 0.46 0.23
    met3 0.68 0.34 0.68 0.34
    met4 0.92 0.46 0.92 0.46
    met5 3.40 1.70 3.40 1.70
} {
    set shift [expr {fmod($offset_x - $west, $pitch_x)}]
    if {$shift < 0} {
        set shift [expr {$shift + $pitch_x}]
    }
    make_tracks $layer -x_offset $shift -x_pitch $pitch_x -y_offset $offset_y -y_pitch $pitch_y
}

# Find the memories by master and instance name
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $memories} {
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $macros $unit]} {
        stage_fail "two memories in $unit"
    }
    dict set macros $unit $inst
}
set expected {u_luma_mem0 u_luma_mem1 u_luma_mem2 u_luma_mem3 u_chroma_mem0 u_chroma_mem1 u_cur_mem u_quant_mem}
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
    stage_fail "memories found: [dict keys $macros], expected $expected"
}

proc macro_size {unit} {
    set master [[dict get $::macros $unit] getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Lowest top edge on the macro grid at or above a height
proc macro_top_up {height} {
    expr {[snap_up [expr {$height - $::macro_top_offset}] $::macro_top_pitch] + $::macro_top_offset}
}

# Highest top edge on the macro grid at or below a height
proc macro_top_down {height} {
    expr {[snap_down [expr {$height - $::macro_top_offset}] $::macro_top_pitch] + $::macro_top_offset}
}

proc place_macro {unit x y} {
    set inst [dict get $::macros $unit]
    set orient [dict get $::macro_orient $unit]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-14s %-3s at (%8.2f, %8.2f)" $unit $orient $x $y]
}

# West edge of the west macros, clear of the second revision's strip and its rows
set macro_west [snap_up [expr {$r2_strip + $core_margin_x + $macro_gap}] $site_width]
lassign [macro_size u_luma_mem0] window_width window_height
lassign [macro_size u_cur_mem] small_width small_height

# Window memories along the south edge, read ports north, above the refill strip
set luma_top [macro_top_up [expr {$core_margin_y + $refill_strip + $window_height}]]
set luma_y [expr {$luma_top - $window_height}]
set x $macro_west
foreach unit {u_luma_mem0 u_luma_mem1 u_luma_mem2 u_luma_mem3} {
    place_macro $unit $x $luma_y
    set x [snap_up [expr {$x + $window_width + $channel_gap}] $site_width]
}

# Chroma memories in the north row of the north-west block, read ports south
set chroma_top [macro_top_down [expr {$die_height - $core_margin_y - $refill_strip}]]
set chroma_y [expr {$chroma_top - $window_height}]
set x $macro_west
foreach unit {u_chroma_mem0 u_chroma_mem1} {
    place_macro $unit $x $chroma_y
    set x [snap_up [expr {$x + $window_width + $channel_gap}] $site_width]
}

# Current-macroblock memory at the inner corner, read port south, rows to the notch
set cur_x [snap_down [expr {$notch_x - $core_margin_x - $notch_keepout - $small_width}] $site_width]
set cur_y [expr {[macro_top_up [expr {$notch_y + $small_height}]] - $small_height}]
place_macro u_cur_mem $cur_x $cur_y

# Quantizer memory in the south band east of the inner corner, rows on both data edges
set quant_x [snap_up [expr {$notch_x + $quant_corner_offset}] $site_width]
set quant_y [expr {[macro_top_up [expr {$luma_top + $quant_channel + $small_height}]] - $small_height}]
place_macro u_quant_mem $quant_x $quant_y

# Check each memory against the outline and the others
set boxes {}
dict for {unit inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        stage_fail "$unit is off the manufacturing grid"
    }
    if {$x0 < $west + $core_margin_x || $y0 < $core_margin_y || $x1 > $die_width - $core_margin_x || $y1 > $die_height - $core_margin_y} {
        stage_fail "$unit lies outside the core"
    }
    if {$x0 < $r2_strip + $core_margin_x} {
        stage_fail "$unit reaches into the strip that the second revision cedes"
    }
    if {$x1 > $notch_x - $notch_keepout && $y1 > $notch_y - $notch_keepout} {
        stage_fail "$unit lies within $notch_keepout um of the notch"
    }
    foreach {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            stage_fail "$unit overlaps $other"
        }
    }
    lappend boxes $unit [list $x0 $y0 $x1 $y1]
}
set quant_top [expr {$quant_y + $small_height}]
if {$notch_y - $quant_top < $quant_notch_strip} {
    stage_fail [format "the strip between u_quant_mem and the notch is %.1f um, under %.1f" [expr {$notch_y - $quant_top}] $quant_notch_strip]
}

# Cut the rows around the memories
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep logic out of the channels between neighbouring memories and out of their mouths
# The pins of both memories' facing edges leave through the channel's ends. Cells at the inner
# mouth and over the memories' corners beside it, and in the refill strip below the channel,
# left tracks over capacity in the global route. Both mouths are kept free as wide as the
# channel and the mouth's depth on either side, the outer one on to the core's edge.
set core_middle [expr {round($die_height / 2 * $dbu)}]
set core_south [expr {round($core_margin_y * $dbu)}]
set core_north [expr {round(($die_height - $core_margin_y) * $dbu)}]
foreach {west_unit east_unit} {u_luma_mem0 u_luma_mem1 u_luma_mem1 u_luma_mem2 u_luma_mem2 u_luma_mem3 u_chroma_mem0 u_chroma_mem1} {
    set left [[dict get $macros $west_unit] getBBox]
    set right [[dict get $macros $east_unit] getBBox]
    set channel [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $channel setSoft
    set mouth [expr {round($channel_mouth * $dbu)}]
    if {[$left yMin] < $core_middle} {
        set inner [odb::dbBlockage_create $block [expr {[$left xMax] - $mouth}] [$left yMax] \
            [expr {[$right xMin] + $mouth}] [expr {[$left yMax] + $mouth}]]
        set outer [odb::dbBlockage_create $block [expr {[$left xMax] - $mouth}] $core_south \
            [expr {[$right xMin] + $mouth}] [$left yMin]]
    } else {
        set inner [odb::dbBlockage_create $block [expr {[$left xMax] - $mouth}] [expr {[$left yMin] - $mouth}] \
            [expr {[$right xMin] + $mouth}] [$left yMin]]
        set outer [odb::dbBlockage_create $block [expr {[$left xMax] - $mouth}] [$left yMax] \
            [expr {[$right xMin] + $mouth}] $core_north]
    }
    $inner setSoft
    $outer setSoft
}

# Keep a margin free of logic round every memory
# Wires into the pins along each edge bend round the corners, where cells up to the halo left
# single tracks over capacity in the global route.
set margin [expr {round($macro_margin * $dbu)}]
dict for {unit inst} $macros {
    set box [$inst getBBox]
    set ring [odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, round(($west + $core_margin_x) * $dbu))}] \
        [expr {max([$box yMin] - $margin, $core_south)}] [expr {[$box xMax] + $margin}] [expr {min([$box yMax] + $margin, $core_north)}]]
    $ring setSoft
}

# Keep logic out of the channel between the window memories and the quantizer memory
# Its read-write pins face the channel, and every wire between the band's west and east parts
# passes under it. Cells placed there in the narrowed outline overflowed the global route.
set quant_box [[dict get $macros u_quant_mem] getBBox]
set channel [odb::dbBlockage_create $block [$quant_box xMin] [expr {round($luma_top * $dbu)}] \
    [$quant_box xMax] [$quant_box yMin]]
$channel setSoft

# Keep a margin free of logic on the quantizer memory's other edges
# Its read port's address pins on the east edge and data pins on the north edge meet at the
# north-east corner, where the global route was a track over capacity.
set margin [expr {round($quant_margin * $dbu)}]
set channel [odb::dbBlockage_create $block [expr {[$quant_box xMin] - $margin}] [$quant_box yMin] \
    [expr {[$quant_box xMax] + $margin}] [expr {[$quant_box yMax] + $margin}]]
$channel setSoft

# Keep the notch's routing obstructions at its edges
# Reading the L-shaped outline blocks the notch on every layer up to its edges. Obstructions
# pulled back from the pins there let the router draw wires within a spacing of the notch edge,
# which sign-off, reading the outline afresh, counts against the outline's own obstructions.
set notch [lmap value [list $notch_x $notch_y $die_width $die_height] { expr {round($value * $dbu)} }]
set exact 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
        incr exact
    }
}
if {$exact == 0} {
    foreach layer {met1 met2 met3 met4 met5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
    }
}
puts "floorplan: $exact obstructions over the notch from the outline"

# Pins
# Each interface sits on its own edge, on every second track of its layer.
proc bus_bits {pattern} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc place_pin_row {names edge start} {
    set tech [ord::get_db_tech]
    set depth $::pin_depth
    if {$edge in {south notch_south}} {
        set layer $::pin_layer_vertical
        set pitch [expr {[[$tech findLayer $layer] getPitch] / double($::dbu)}]
        set position [expr {[snap_up [expr {$start - $pitch / 2}] $pitch] + $pitch / 2}]
        set size [list [expr {[[$tech findLayer $layer] getWidth] / double($::dbu)}] $depth]
    } else {
        set layer $::pin_layer_horizontal
        set pitch [expr {[[$tech findLayer $layer] getPitch] / double($::dbu)}]
        set position [expr {[snap_up [expr {$start - $pitch / 2}] $pitch] + $pitch / 2}]
        set size [list $depth [expr {[[$tech findLayer $layer] getWidth] / double($::dbu)}]]
    }
    set step [expr {$::pin_spacing_tracks * $pitch}]
    foreach name $names {
        switch $edge {
            south { set location [list $position [expr {$depth / 2}]] }
            notch_south { set location [list $position [expr {$::notch_y - $depth / 2}]] }
            west { set location [list [expr {$::west + $depth / 2}] $position] }
            east { set location [list [expr {$::die_width - $depth / 2}] $position] }
            notch_west { set location [list [expr {$::notch_x - $depth / 2}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f" [llength $names] $edge $start]
}

# Motion-vector record on the notch's south edge, at the inner corner
place_pin_row [concat mv_valid mv_ready [bus_bits mv_data]] notch_south [expr {$notch_x + $core_margin_x + 10}]

# Current pels on the notch's west edge, at the inner corner
place_pin_row [concat cur_valid cur_ready [bus_bits cur_data]] notch_west [expr {$notch_y + $core_margin_y + 10}]

# Reference refill on the south edge, clear of the westmost part of both revisions
set r1_clear [expr {$ref_clear_fraction * $die_width}]
set r2_clear [expr {$r2_strip + $ref_clear_fraction * ($die_width - $r2_strip)}]
place_pin_row [concat ref_valid ref_ready [bus_bits ref_data]] south [expr {max($r1_clear, $r2_clear) + 20}]

# Decision record on the east edge, beside the band above the window memories
set record_pins [concat dec_valid dec_ready [bus_bits dec_data]]
set record_span [expr {[llength $record_pins] * $pin_spacing_tracks * 0.68}]
place_pin_row $record_pins east [expr {($luma_top + $notch_y - $record_span) / 2}]

# APB on the west edge, north part
set apb_pins [concat pclk presetn psel penable pwrite [bus_bits paddr] [bus_bits pwdata] [bus_bits prdata] pready pslverr irq]
set apb_span [expr {[llength $apb_pins] * $pin_spacing_tracks * 0.68}]
place_pin_row $apb_pins west [expr {($notch_y + $die_height - $apb_span) / 2}]

# Test ports on the west edge, south part
set test_pins [concat test_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
set test_span [expr {[llength $test_pins] * $pin_spacing_tracks * 0.68}]
place_pin_row $test_pins west [expr {($luma_top - $test_span) / 2}]

# Core clock and reset on the south edge, in the channel nearest the middle
set left [[dict get $macros u_luma_mem1] getBBox]
set right [[dict get $macros u_luma_mem2] getBBox]
set channel_middle [expr {([$left xMax] + [$right xMin]) / 2.0 / $dbu}]
place_pin_row {clk rst_n} south [expr {$channel_middle - 2}]

# Every port has a placed pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        stage_fail "port [$bterm getName] has no pin"
    }
}

# Record the outline for the later stages and the checks
set record [open $out_dir/outline.tcl w]
puts $record "# Written by the floorplan stage"
foreach name {cell_area macro_area core_area utilization die_width die_height notch_x notch_y west r2_strip} {
    puts $record [list set $name [set $name]]
}
close $record

save_stage 1_floorplan
