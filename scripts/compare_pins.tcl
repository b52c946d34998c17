# Pin comparison between the two revisions
#
# Usage: tclsh scripts/compare_pins.tcl FIRST.def SECOND.def

if {[llength $argv] != 2} {
    puts "usage: tclsh compare_pins.tcl FIRST.def SECOND.def"
    exit 2
}

# Die polygon and every pin shape of a DEF, in database units
proc read_pins {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {DIEAREA((?: \( -?\d+ -?\d+ \))+) ;} $text -> points]} {
        puts "compare: no DIEAREA in $path"
        exit 1
    }
    set corners [regexp -all -inline {\-?\d+} $points]
    set west [tcl::mathfunc::min {*}[lmap {x y} $corners { set x }]]
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text $start]
    if {$start < 0 || $end < 0} {
        puts "compare: no PINS in $path"
        exit 1
    }
    set entries {}
    foreach line [split [string range $text $start $end] "\n"] {
        if {[regexp {^\s*- \S+ \+ NET} $line]} {
            lappend entries $line
        } elseif {[llength $entries]} {
            lset entries end "[lindex $entries end] $line"
        }
    }
    set pins {}
    foreach entry $entries {
        regexp {^\s*- (\S+) \+ NET} $entry -> name
        set shapes {}
        set layer ""
        foreach {- keyword fields} [regexp -all -inline {\+ (LAYER|FIXED|PLACED) ([^+;]*)} $entry] {
            set numbers [regexp -all -inline {\-?\d+} [lrange $fields 1 end]]
            if {$keyword eq "LAYER"} {
                set layer [lindex $fields 0]
                set rect $numbers
            } else {
                lassign [regexp -all -inline {\-?\d+} $fields] x y
                set orient [lindex $fields end]
                if {$orient ne "N"} {
                    puts "compare: $name in $path is turned $orient, which this comparison does not read"
                    exit 1
                }
                lassign $rect x0 y0 x1 y1
                lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
        dict lappend pins $name {*}$shapes
    }
    list $west $pins
}

lassign [read_pins [lindex $argv 0]] first_west first
lassign [read_pins [lindex $argv 1]] second_west second
set shift [expr {$second_west - $first_west}]
puts [format "compare: %d and %d ports, west edge moved by %.3f um" [dict size $first] [dict size $second] [expr {$shift / 1000.0}]]

set differences 0
set kept 0
set moved 0
foreach name [lsort [dict keys $first]] {
    if {![dict exists $second $name]} {
        puts "compare: $name is missing from the second revision"
        incr differences
        continue
    }
    set expected {}
    foreach shape [dict get $first $name] {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == $first_west} {
            lappend expected [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
            incr moved
        } else {
            lappend expected $shape
            incr kept
        }
    }
    if {[lsort $expected] ne [lsort [dict get $second $name]]} {
        puts "compare: $name differs: [lsort $expected] against [lsort [dict get $second $name]]"
        incr differences
    }
}
foreach name [dict keys $second] {
    if {![dict exists $first $name]} {
        puts "compare: $name is new in the second revision"
        incr differences
    }
}

# The west pins keep their order along the edge
set order_first [lmap item [lsort -integer -index 1 [lmap {name shapes} $first {
    set shape [lindex $shapes 0]
    if {[lindex $shape 1] != $first_west} { continue }
    list $name [lindex $shape 2]
}]] { lindex $item 0 }]
set order_second [lmap item [lsort -integer -index 1 [lmap {name shapes} $second {
    set shape [lindex $shapes 0]
    if {[lindex $shape 1] != $second_west} { continue }
    list $name [lindex $shape 2]
}]] { lindex $item 0 }]
if {$order_first ne $order_second} {
    puts "compare: the west pins changed order"
    incr differences
}

puts "compare: $kept pin shapes kept in place, $moved moved with the west edge, $differences differences"
if {$differences} {
    puts "compare: FAIL"
    exit 1
}
puts "compare: PASS"
