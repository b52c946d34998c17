# Deliberate test bugs planted in built files for the sign-off's fault runs

lassign $argv kind file
set channel [open $file]
set text [read $channel]
close $channel

proc done {message} {
    puts "fault: $message"
}

proc missing {what} {
    puts "fault: no $what in $::file"
    exit 1
}

switch $kind {
    turn_macro {
        # Turn u_cur_mem from FS to N
        set pattern {(\n    - u_cur_mem\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \)) FS ;}
        if {![regsub $pattern $text {\1 N ;} text]} {
            missing "u_cur_mem placed FS"
        }
        done "u_cur_mem turned to N"
    }
    move_pin {
        # Move dec_valid 0.46 um north
        set start [string first "\n    - dec_valid + NET" $text]
        if {$start < 0 || ![regexp -start $start -indices {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $text -> x y]} {
            missing "dec_valid pin"
        }
        set moved [expr {[string range $text {*}$y] + 460}]
        set text [string replace $text {*}$y $moved]
        done "dec_valid moved to y = $moved"
    }
    shrink_outline {
        # Scale the outline to 70 % in each direction, the cells staying where they are
        if {![regexp -indices {\nDIEAREA[^;]*;} $text range]} {
            missing DIEAREA
        }
        set line [string range $text {*}$range]
        set scaled [regsub -all {\-?\d+} $line {[expr {int(& * 0.7)}]}]
        set scaled [subst -nobackslashes -novariables $scaled]
        set text [string replace $text {*}$range $scaled]
        done "outline scaled: [string trim $scaled]"
    }
    shrink_leaf_buffer {
        # Give the first leaf buffer of clk the smallest clock buffer
        set pattern {(\n    - clkbuf_leaf_\d+_clk) sky130_fd_sc_hd__clkbuf_\d+ }
        if {![regexp $pattern $text match name]} {
            missing "leaf buffer of clk"
        }
        regsub $pattern $text {\1 sky130_fd_sc_hd__clkbuf_1 } text
        done "[string trim $name "\n -"] given sky130_fd_sc_hd__clkbuf_1"
    }
    cut_chain {
        # Feed the first scan flip-flop's scan input from its own data input
        set pattern {(sky130_fd_sc_hd__sdfxtp_\d+ (\S+) +\(\.D\(([^)]*)\),\n\s*\.Q\([^)]*\),\n\s*\.SCD\()([^)]*)\)}
        if {![regexp $pattern $text match head flop data scan]} {
            missing "scan flip-flop"
        }
        regsub $pattern $text "\\1$data)" text
        done "scan input of $flop taken from its data input [string trim $data]"
    }
    shift_arc {
        # Make the first clock-to-output table of dec_valid 0.05 ns later
        set start [string first "pin(\"dec_valid\")" $text]
        set table [string first "cell_rise(" $text $start]
        set first [string first "values(" $text $table]
        set last [string first ");" $text $first]
        if {$start < 0 || $table < 0 || $first < 0 || $last < 0} {
            missing "cell_rise table of dec_valid"
        }
        set values [string range $text $first $last]
        set shifted [regsub -all {[-0-9.]+(?=[",])} $values {[format %.5f [expr {& + 0.05}]]}]
        set text [string replace $text $first $last [subst -nobackslashes -novariables $shifted]]
        done "dec_valid clock-to-output made 0.05 ns later"
    }
    drop_file_muxes {
        # Remove the spare muxes of the register file's kit, with their pins on the tie nets
        set count [regsub -all {\n\s*- spare_mux_rf\d+_\d+ [^;]*;} $text {} text]
        if {$count == 0} {
            missing "spare mux of the register file's kit"
        }
        regsub -all { ?\( spare_mux_rf\d+_\d+ [^ )]+ \)} $text {} text
        if {![regexp -indices {\nCOMPONENTS (\d+) ;} $text -> number]} {
            missing COMPONENTS
        }
        set text [string replace $text {*}$number [expr {[string range $text {*}$number] - $count}]]
        done "$count spare muxes of the register file's kit removed"
    }
    default {
        puts "fault: no fault named $kind"
        exit 1
    }
}

# Write a new file in its place, so that a file linked from elsewhere keeps its contents
set channel [open $file.fault w]
puts -nonewline $channel $text
close $channel
file rename -force $file.fault $file
