# Abstract view of the block

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $out_dir/final.odb
source $out_dir/outline.tcl

# Block every layer that the block uses over its bounding box
set view $::env(VIEW_FILE)
write_abstract_lef -bloat_occupied_layers $view

# Cut the notch out of each blockage, so that the neighbour placed there can use it
# The writer keeps the die's coordinates, in which the second revision starts at the ceded
# strip's edge.
set west_edge [format %.3f $west]
set notch_left [format %.3f $notch_x]
set channel [open $view]
set text [read $channel]
close $channel
set lines {}
set cut 0
foreach line [split $text "\n"] {
    if {[regexp {^(\s*)RECT\s+([0-9.]+)\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> indent left right height]
        && abs($left - $west_edge) < 0.001 && abs($right - $die_width) < 0.001} {
        lappend lines [format "%sRECT %s 0 %s %.3f ;" $indent $left $right $notch_y]
        lappend lines [format "%sRECT %s %.3f %s %s ;" $indent $left $notch_y $notch_left $height]
        incr cut
    } else {
        lappend lines $line
    }
}
if {$cut == 0} {
    stage_fail "the abstract has no blockage over the whole die to cut the notch from"
}

# Shift the second revision's origin to its own west edge
# The pins keep their die coordinates, so a block placed at the first revision's place plus the
# strip width has every kept pin where the first revision has it. The GDS also keeps the die's
# coordinates, so its FOREIGN offset is the west edge with a positive sign: the GDS merge places
# the layout at the placement point less that offset.
if {$west > 0} {
    set width [format %.3f [expr {$die_width - $west}]]
    set shifted {}
    set sized 0
    foreach line $lines {
        if {[regexp {^(\s*)SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)\s*;} $line -> indent height]} {
            lappend shifted "${indent}ORIGIN -$west_edge 0 ;"
            lappend shifted "${indent}SIZE $width BY $height ;"
            incr sized
        } elseif {[regexp {^(\s*)FOREIGN\s+(\S+)\s+0\s+0\s*;} $line -> indent cell]} {
            lappend shifted "${indent}FOREIGN $cell $west_edge 0 ;"
        } else {
            lappend shifted $line
        }
    }
    if {$sized != 1} {
        stage_fail "the abstract has $sized SIZE statements, not one"
    }
    set lines $shifted
}

set channel [open $view w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "flow: abstract with the notch cut from $cut layer blockages"
