# Abstract view of the block

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $out_dir/final.odb
source $out_dir/outline.tcl

# Block every layer that the block uses over its bounding box
set view $::env(VIEW_FILE)
write_abstract_lef -bloat_occupied_layers $view

# Cut the notch out of each blockage, so that the neighbour placed there can use it
# The abstract counts from the die's lower left corner, which is the ceded strip's edge in the
# second revision.
set notch_right [format %.3f [expr {$die_width - $west}]]
set notch_left [format %.3f [expr {$notch_x - $west}]]
set channel [open $view]
set text [read $channel]
close $channel
set lines {}
set cut 0
foreach line [split $text "\n"] {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> indent width height]
        && abs($width - $notch_right) < 0.001} {
        lappend lines [format "%sRECT 0 0 %s %.3f ;" $indent $width $notch_y]
        lappend lines [format "%sRECT 0 %.3f %s %s ;" $indent $notch_y $notch_left $height]
        incr cut
    } else {
        lappend lines $line
    }
}
if {$cut == 0} {
    stage_fail "the abstract has no blockage over the whole die to cut the notch from"
}
set channel [open $view w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "flow: abstract with the notch cut from $cut layer blockages"
