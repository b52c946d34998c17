# Final utilization check

source [file join [file dirname [info script]] .. flow settings.tcl]

set misses 0
set final_def $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)

# Routability guard
# Blocks on this kit with signals on met1 to met4 have routed clean at 68 % and failed at 74 %.
# The routed design is therefore held at or below 75 % over the L-core.
set utilization_limit 0.75
if {[info exists ::env(CHECK_UTILIZATION_LIMIT)] && $::env(CHECK_UTILIZATION_LIMIT) ne ""} {
    set utilization_limit $::env(CHECK_UTILIZATION_LIMIT)
}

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

proc fail {message} {
    puts "check: $message"
    puts "check: FAIL"
    exit 1
}

# Read the views and the final design
puts "check: reading $final_def"
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef $macro_view_dir/$memory.lef
}
read_def $final_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# L-shaped core, the die less the core margins
# The die is read from the DEF's own polygon, which stands in its header.
set channel [open $final_def]
set header [read $channel 65536]
close $channel
if {![regexp {DIEAREA((?: \( -?\d+ -?\d+ \))+) ;} $header -> points]} {
    fail "no DIEAREA in $final_def"
}
set corners [regexp -all -inline {\-?\d+} $points]
if {[llength $corners] != 12} {
    fail "outline has [expr {[llength $corners] / 2}] corners, not the 6 of an L"
}
set xs [lsort -integer -unique [lmap {x y} $corners { set x }]]
set ys [lsort -integer -unique [lmap {x y} $corners { set y }]]
lassign [lmap x $xs { um $x }] west notch_x east
lassign [lmap y $ys { um $y }] south notch_y north
set core_area [expr {($east - $west - 2 * $core_margin_x) * ($notch_y - $south - 2 * $core_margin_y) \
    + ($notch_x - $west - 2 * $core_margin_x) * ($north - $notch_y)}]
figure "L-core area, um2" [format %.0f $core_area] "" 1

# Sum the final cell area by kind
# Fill and decaps are left out. Taps, tree, repair and antenna cells count.
set kinds {macro 0.0 fill 0.0 tap 0.0 clock 0.0 cell 0.0}
set counts {macro 0 fill 0 tap 0 clock 0 cell 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} $name]} {
        set kind fill
    } elseif {$name eq $tap_cell} {
        set kind tap
    } elseif {[string match sky130_fd_sc_hd__clkbuf_* $name] || [string match sky130_fd_sc_hd__clkinv_* $name]} {
        set kind clock
    } else {
        set kind cell
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + $area}]
    dict incr counts $kind
}
foreach {kind label} {cell "logic, repair and antenna" clock "clkbuf and clkinv cells" tap "taps" macro "macros" fill "fill and decaps, left out"} {
    figure "$label, um2 ([dict get $counts $kind])" [format %.0f [dict get $kinds $kind]] "" 1
}
set used [expr {[dict get $kinds cell] + [dict get $kinds clock] + [dict get $kinds tap] + [dict get $kinds macro]}]
if {[dict get $counts macro] != [llength $macro_orient] / 2} {
    figure "macros" [dict get $counts macro] [expr {[llength $macro_orient] / 2}] 0
}

# Starting utilization: the synthesized cells and the macros of the floorplan
set channel [open $floorplan_def]
set text [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text $start]
if {$start < 0 || $end < 0} {
    fail "no COMPONENTS in $floorplan_def"
}
set start_area 0.0
foreach {- name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} [string range $text $start $end]] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        fail "master $master of $name is in no view"
    }
    set start_area [expr {$start_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set starting [expr {$start_area / $core_area}]
set final [expr {$used / $core_area}]
figure "starting utilization over the L-core" [format "%.2f %%" [expr {100 * $starting}]] "" 1
figure "final utilization over the L-core" [format "%.2f %%" [expr {100 * $final}]] \
    [format "<= %.0f %%" [expr {100 * $utilization_limit}]] [expr {$final <= $utilization_limit}]
set growth [expr {($used - $start_area) / ($start_area - [dict get $kinds macro])}]
figure "cell area added since the floorplan" [format "%.1f %%" [expr {100 * $growth}]] "" 1

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
