# Fixed-quantizer change in metal

source [file join [file dirname [info script]] routing.tcl]
load_corners 12_base

read_tree_constraints
set_wire_values
close_notch_obstructions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($change_net_reach * $dbu)}]
set change_fanout $change_net_fanout
set gate_reach [expr {round($change_gate_reach * $dbu)}]
set light_reach [expr {round($change_light_reach * $dbu)}]
set weak_reach [expr {round($change_weak_reach * $dbu)}]
set touched [dict create]
set change_nets {}
set used {}

proc fail {message} {
    stage_fail "change: $message"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Register of the design by its RTL name
# Instance names keep the netlist's escapes before brackets, so both spellings are tried.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[string first "$name\$" $inst_name] == 0 || [string first "[escaped $name]\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] registers named $name"
    }
    lindex $found 0
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$name is not connected"
    }
    return $net
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

proc location_of {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    center [$term getInst]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Free spares
# A spare is free while every input sits on a spare tie net and its output drives nothing.
proc spare_free {inst} {
    if {[dict exists $::used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_tie_* [$net getName]] \
                && [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(ff|mux|nand|nor|inv|buf|diode)_} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}
foreach kind {ff mux nand nor inv buf} {
    if {![dict exists $spares $kind]} {
        fail "no spare of kind $kind"
    }
}

# Nearest free spare of a kind: the one with the least wire to the points it connects to
proc take_spare {kind points} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::spares $kind] {
        if {![spare_free $inst]} {
            continue
        }
        set here [center $inst]
        set d 0
        foreach point $points {
            incr d [distance $here $point]
        }
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no free spare of kind $kind left"
    }
    dict set ::used [$best getName] 1
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                touch $net
                $net setDoNotTouch 0
                $iterm disconnect
            }
        }
    }
    return $best
}

# Signals of the change
# Each is a driver (an instance pin, or an existing net) and gets its loads by connect below.
set signal_driver [dict create]
set signal_loads [dict create]

proc existing {signal net} {
    dict set ::signal_driver $signal [list net $net]
    touch $net
}

proc produced {signal inst} {
    dict set ::signal_driver $signal [list pin [output_pin $inst]]
}

proc load {signal iterm} {
    dict lappend ::signal_loads $signal $iterm
}

# Places of what a new gate connects to that is already placed
# A pin of the base counts three times a pin of the change, whose wires can still be kept short,
# so a gate sits by the registers of the base that it serves.
proc gate_point {signals loads} {
    set points {}
    foreach signal $signals {
        lassign [dict get $::signal_driver $signal] type object
        if {$type eq "net"} {
            set driver [driver_of $object]
            if {$driver ne ""} {
                lappend points {*}[lrepeat 3 [location_of $driver]]
            }
        } else {
            lappend points [center [$object getInst]]
        }
    }
    foreach iterm $loads {
        lappend points {*}[lrepeat 3 [center [$iterm getInst]]]
    }
    return $points
}

# One gate of the change on the nearest free spare of its kind
# Inputs are given as signal names in the order of the cell's pins.
proc gate {signal kind pins inputs {loads {}}} {
    if {[dict exists $::reserved $signal]} {
        set inst [dict get $::reserved $signal]
    } else {
        set inst [take_spare $kind [gate_point $inputs $loads]]
    }
    foreach pin_name $pins input $inputs {
        load $input [pin $inst $pin_name]
    }
    produced $signal $inst
    return $inst
}

# Take a load pin off the net it is on
proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        touch $net
        $net setDoNotTouch 0
        $iterm disconnect
    }
    return $iterm
}

global_route -start_incremental

# Existing signals
foreach bit {0 1 2} {
    existing state$bit [net_of [register "u_regs.u_core.state\[$bit\]"] Q]
}
foreach bit {0 1 2 3 7} {
    existing address$bit [net_of [register "u_regs.u_core.addr_copy\[$bit\]"] Q]
}
existing write [net_of [register u_regs.u_core.write_copy] Q]
existing start [net_of [register u_regs.u_core.pic_start] D]
set error_register [register u_regs.u_core.access_error]
existing error_old [net_of $error_register D]
for {set bit 0} {$bit < 6} {incr bit} {
    existing wdata$bit [net_of [register "u_regs.u_core.wdata_copy\[$bit\]"] Q]
    set read_register($bit) [register "u_regs.u_core.access_rdata\[$bit\]"]
    existing read_old$bit [net_of $read_register($bit) D]
}
for {set bit 0} {$bit < 5} {incr bit} {
    set code_register($bit) [register "u_decide.code8\[$bit\]"]
    existing code_old$bit [net_of $code_register($bit) D]
}

# Gates that load a present D-input driver, chosen first, beside that driver
# Such a driver is a cell of the base, often a weak one (most read-data registers are driven by
# an o21ai_0), which reaches a pin only a few microns off within the slew limit. The base has a
# small kit beside each of these drivers; these gates take their spares before any other gate
# of the change can, and by the driver alone, not by the gates they are wired to later.
set reserved [dict create]
proc reserve {signal kind net register} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        fail "no driver of [$net getName]"
    }
    set here [location_of $driver]
    dict set ::reserved $signal [take_spare $kind [list $here $here [center $register]]]
}
for {set bit 0} {$bit < 6} {incr bit} {
    reserve read_new$bit mux [net_of $read_register($bit) D] $read_register($bit)
}
for {set bit 0} {$bit < 5} {incr bit} {
    reserve code_new$bit mux [net_of $code_register($bit) D] $code_register($bit)
}
reserve error_old_n inv [net_of $error_register D] $error_register

# Decode an access to RC_FIXED
# hit = the copied address is a register at index 15 and the state is ACCESS (3'b010). The
# address part is made by the address registers and the state part by the state registers,
# which can lie apart, so one signal crosses between them.
gate address_high_n nand {A B} {address3 address2}
gate address_low_n nand {A B} {address1 address0}
gate index15 nor {A B} {address_high_n address_low_n}
gate index15_n inv {A} {index15}
gate register15 nor {A B} {address7 index15_n}
gate register15_n inv {A} {register15}
gate state_zeros nor {A B} {state2 state0}
gate access_n nand {A B} {state_zeros state1}
gate hit nor {A B} {register15_n access_n}
gate hit_n inv {A} {hit}
gate write_n inv {A} {write}
gate write_fixed nor {A B} {hit_n write_n}

# Clear the error of an access to 0x03C
gate error_old_n inv {A} {error_old}
gate error_new nor {A B} {error_old_n hit} [list [pin $error_register D]]
load error_new [free_pin [pin $error_register D]]

# Setting registers, with reset, loaded from the copied write data
for {set bit 0} {$bit < 6} {incr bit} {
    set setting($bit) [take_spare ff [gate_point [list wdata$bit write_fixed] {}]]
    produced fixed$bit $setting($bit)
    gate fixed_next$bit mux {A0 A1 S} [list fixed$bit wdata$bit write_fixed]
    load fixed_next$bit [pin $setting($bit) D]
}

# Read back
for {set bit 0} {$bit < 6} {incr bit} {
    set load_pin [pin $read_register($bit) D]
    gate read_new$bit mux {A0 A1 S} [list read_old$bit fixed$bit hit]
    load read_new$bit [free_pin $load_pin]
}

# Working registers, loaded at START, a code of 0 taken as 1
gate code_low_zero nor {A B} {fixed1 fixed2}
gate code_high_zero nor {A B} {fixed3 fixed4}
gate code_upper nand {A B} {code_low_zero code_high_zero}
gate fixed0_n inv {A} {fixed0}
gate load0 nand {A B} {fixed0_n code_upper}
# Each sits by the start of the reserved chain that takes its output.
for {set bit 0} {$bit < 6} {incr bit} {
    set source [expr {$bit == 0 ? "load0" : "fixed$bit"}]
    set first [$block findInst spare_chain${bit}_0]
    if {$first eq "NULL"} {
        fail "no reserved chain $bit"
    }
    set working($bit) [take_spare ff [gate_point {} [list [pin $first A]]]]
    produced working$bit $working($bit)
    gate working_next$bit mux {A0 A1 S} [list working$bit $source start] [list [pin $working($bit) D]]
    load working_next$bit [pin $working($bit) D]
}

# Reserved chains to the decision unit
# Chain n carries working bit n: the code in bits 0 to 4, the enable in bit 5.
for {set bit 0} {$bit < 6} {incr bit} {
    set first [$block findInst spare_chain${bit}_0]
    if {$first eq "NULL"} {
        fail "no reserved chain $bit"
    }
    set last $first
    for {set stage 1} {[$block findInst spare_chain${bit}_$stage] ne "NULL"} {incr stage} {
        set last [$block findInst spare_chain${bit}_$stage]
    }
    foreach inst [list $first $last] {
        $inst setDoNotTouch 0
    }
    load working$bit [free_pin [pin $first A]]
    produced chain_end$bit $last
    dict set used [$first getName] 1
}

# Override of the scale code after the select
for {set bit 0} {$bit < 5} {incr bit} {
    set load_pin [pin $code_register($bit) D]
    gate code_new$bit mux {A0 A1 S} [list code_old$bit chain_end$bit chain_end5]
    load code_new$bit [free_pin $load_pin]
}

# Flip the revision bits from 0x01 to 0x02
# Each bit's net moves to the tie cell's other output.
foreach {bit from to} {0 HI LO 1 LO HI} {
    set tie [find_inst "u_regs.u_core.u_rev.g_bit\[$bit\].u_tie"]
    if {$tie eq "NULL"} {
        fail "no tie cell for revision bit $bit"
    }
    set net [net_of $tie $from]
    set unused [[pin $tie $to] getNet]
    if {$unused ne "NULL"} {
        if {[llength [$unused getITerms]] != 1 || [llength [$unused getBTerms]]} {
            fail "revision bit $bit: $to already drives [$unused getName]"
        }
        [pin $tie $to] disconnect
        odb::dbNet_destroy $unused
    }
    $tie setDoNotTouch 0
    [pin $tie $from] disconnect
    [pin $tie $to] connect $net
    touch $net
    lappend change_nets $net
}

# Open the APB decoder for 0x03C
# The decoder's "paddr[5:2] != 4'hF" term is the one NAND4 whose inputs carry paddr[2] to
# paddr[5] in true form; its single load takes a tie high instead. Port buffers and the repair's
# inverter pairs lie between the ports and that cell, so each port is followed through them.
proc true_copies {net} {
    set found [list [$net getName]]
    set front [list [list $net 0]]
    while {[llength $front]} {
        lassign [lindex $front 0] current inverted
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__(buf|clkbuf)_} $master]} {
                set flip $inverted
            } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            set next [[output_pin [$iterm getInst]] getNet]
            if {$next eq "NULL"} {
                continue
            }
            if {!$flip} {
                lappend found [$next getName]
            }
            lappend front [list $next $flip]
        }
    }
    return $found
}
set address_copies {}
foreach bit {2 3 4 5} {
    set port [$block findBTerm "paddr\[$bit\]"]
    if {$port eq "NULL"} {
        fail "no port paddr\[$bit\]"
    }
    lappend address_copies [true_copies [$port getNet]]
}
set decoder {}
foreach inst [$block getInsts] {
    if {![string match *__nand4_* [[$inst getMaster] getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    set matched 0
    foreach copies $address_copies {
        foreach name $inputs {
            if {$name in $copies} {
                incr matched
                break
            }
        }
    }
    if {$matched == 4 && [llength $inputs] == 4} {
        lappend decoder $inst
    }
}
if {[llength $decoder] != 1} {
    fail "found [llength $decoder] NAND4 cells decoding paddr\[5:2\]"
}
set decoder_net [[output_pin [lindex $decoder 0]] getNet]
set decoder_loads [lmap iterm [$decoder_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $decoder_loads] != 1} {
    fail "the paddr\[5:2\] decoder drives [llength $decoder_loads] pins, not 1"
}
set decoder_load [lindex $decoder_loads 0]
set high ""
set high_distance 0
foreach net [$block getNets] {
    if {[string match spare_tie_*_high [$net getName]]} {
        set d [distance [location_of [driver_of $net]] [center [$decoder_load getInst]]]
        if {$high eq "" || $d < $high_distance} {
            set high $net
            set high_distance $d
        }
    }
}
existing tie_high $high
$high setDoNotTouch 0
load tie_high [free_pin $decoder_load]
puts "change: [[lindex $decoder 0] getName] decodes paddr\[5:2\]; its load [[$decoder_load getInst] getName] takes [$high getName]"

# Distances round the memories and the notch
# Wire between two points is taken as the shortest path on a grid of free squares, which leads a
# net of the change round a memory rather than across it.
set grid [expr {round($change_grid * $dbu)}]
set outline_file [open $out_dir/outline.tcl]
set outline_text [read $outline_file]
close $outline_file
regexp {set notch_x ([0-9.]+)} $outline_text -> notch_x
regexp {set notch_y ([0-9.]+)} $outline_text -> notch_y
set die [$block getDieArea]
set columns [expr {[$die xMax] / $grid + 1}]
set rows_count [expr {[$die yMax] / $grid + 1}]
set blocked [dict create]
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_boxes [$inst getBBox]
    }
}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows_count} {incr j} {
        set x [expr {$i * $grid + $grid / 2}]
        set y [expr {$j * $grid + $grid / 2}]
        set closed [expr {$x < [$die xMin] || $x > [$die xMax] || $y > [$die yMax]
            || ($x > $notch_x * $dbu && $y > $notch_y * $dbu)}]
        foreach box $memory_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set closed 1
                break
            }
        }
        if {$closed} {
            dict set blocked "$i,$j" 1
        }
    }
}

proc square {point} {
    list [expr {[lindex $point 0] / $::grid}] [expr {[lindex $point 1] / $::grid}]
}

# Path lengths from a point to every square within a limit, in database units
proc field {point limit} {
    set key "[join [square $point] ,],$limit"
    if {[dict exists $::fields $key]} {
        return [dict get $::fields $key]
    }
    lassign [square $point] i0 j0
    set steps [expr {$limit / $::grid + 1}]
    set lengths [dict create "$i0,$j0" 0]
    set front [list [list $i0 $j0]]
    for {set step 1} {$step <= $steps && [llength $front]} {incr step} {
        set next {}
        foreach cell $front {
            lassign $cell i j
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set ni [expr {$i + $di}]
                set nj [expr {$j + $dj}]
                set key2 "$ni,$nj"
                if {$ni < 0 || $nj < 0 || $ni >= $::columns || $nj >= $::rows_count
                        || [dict exists $lengths $key2] || [dict exists $::blocked $key2]} {
                    continue
                }
                dict set lengths $key2 [expr {$step * $::grid}]
                lappend next [list $ni $nj]
            }
        }
        set front $next
    }
    dict set ::fields $key $lengths
    return $lengths
}
set fields [dict create]

# Path length between two points, or a large number where it exceeds the limit
proc path_length {lengths point} {
    set key [join [square $point] ,]
    if {[dict exists $lengths $key]} {
        return [dict get $lengths $key]
    }
    return 1000000000
}

# Free reserved chain whose first repeater is within reach and one of whose repeaters lies much
# nearer the loads: the chain and that repeater's stage, or nothing
set free_chains {6 7}
proc free_chain {around toward point reach} {
    set here [path_length $toward $point]
    foreach chain $::free_chains {
        set first [$::block findInst spare_chain${chain}_0]
        if {$first eq "NULL" || [path_length $around [center $first]] > $reach} {
            continue
        }
        set best ""
        for {set stage 1} {[$::block findInst spare_chain${chain}_$stage] ne "NULL"} {incr stage} {
            set d [path_length $toward [center [$::block findInst spare_chain${chain}_$stage]]]
            if {$best eq "" || $d < $best_distance} {
                set best $stage
                set best_distance $d
            }
        }
        if {$best ne "" && $best_distance < $here - 2 * $reach} {
            return [list $chain $best]
        }
    }
    return ""
}

# Tie an input low from the spare tie nearest to it that has a load to spare
proc tie_low {iterm} {
    set here [center [$iterm getInst]]
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match spare_tie_* [$inst getName]]} {
            continue
        }
        set low [[$inst findITerm LO] getNet]
        if {$low eq "NULL" || ![string match spare_tie_* [$low getName]]
                || [llength [$low getITerms]] > $::spare_tie_fanout} {
            continue
        }
        set d [distance $here [center $inst]]
        if {$best eq "" || $d < $best_distance} {
            set best $low
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no spare tie with a load to spare for [[$iterm getInst] getName]"
    }
    [$iterm getInst] setDoNotTouch 0
    free_pin $iterm
    $best setDoNotTouch 0
    $iterm connect $best
    touch $best
    lappend ::change_nets $best
}

# Wire every signal, with repeaters from the spare buffers on the long ones
# Loads farther than the reach from the driver are served through a free spare buffer within
# the reach of the driver, the one nearest to those loads, and so on from there, so no net of
# the change spans more than the reach.
set repeaters 0
proc drive {net point loads {reach ""}} {
    if {$reach eq ""} {
        set reach $::reach
    }
    set around [field $point [expr {2 * max($reach, $::reach)}]]
    set near {}
    set far {}
    foreach iterm $loads {
        set d [path_length $around [center [$iterm getInst]]]
        if {$d <= $reach} {
            lappend near [list $d $iterm]
        } else {
            lappend far $iterm
        }
    }

    # Each group of far loads that lie together gets a repeater of its own
    set groups {}
    while {[llength $far]} {
        set seed [center [[lindex $far 0] getInst]]
        set group {}
        set rest {}
        foreach iterm $far {
            if {[distance $seed [center [$iterm getInst]]] <= $reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        lappend groups $group
    }

    # What this net drives itself: its nearest pins and far groups, within a wire budget
    # Each pin costs its path length and each far group about the reach, where its repeater will
    # stand; the pins and groups are taken cheapest first, while the budget of one and a half
    # reaches and the fanout limit allow. The rest goes behind a fanout buffer beside the driver,
    # which splits it again. A buf_2 that drove three repeaters 84 to 250 um off reached 1.04 ns,
    # and a NOR2 that drove six repeaters and chain inputs 0.80 ns (second revision, run 31).
    set items {}
    foreach item $near {
        lappend items [list [lindex $item 0] pin [lindex $item 1]]
    }
    foreach group $groups {
        lappend items [list $reach group $group]
    }
    set items [lsort -integer -index 0 $items]
    set budget [expr {round(1.5 * $reach)}]
    set kept {}
    set moved {}
    set cost 0
    foreach item $items {
        lassign $item item_cost
        if {![llength $kept] || ([llength $kept] < $::change_fanout - 1 && $cost + $item_cost <= $budget)} {
            lappend kept $item
            incr cost $item_cost
        } else {
            lappend moved $item
        }
    }
    if {[llength $moved] == 1 && [llength $kept] < $::change_fanout && $cost + [lindex $moved 0 0] <= $budget} {
        lappend kept [lindex $moved 0]
        set moved {}
    }
    set groups {}
    foreach item $kept {
        lassign $item item_cost type payload
        if {$type eq "pin"} {
            $payload connect $net
        } else {
            lappend groups $payload
        }
    }
    if {[llength $moved]} {
        set bundle {}
        foreach item $moved {
            lassign $item item_cost type payload
            if {$type eq "pin"} {
                lappend bundle $payload
            } else {
                lappend bundle {*}$payload
            }
        }
        set fanout_buffer ""
        foreach inst [dict get $::spares buf] {
            if {![spare_free $inst]} {
                continue
            }
            set d [path_length $around [center $inst]]
            if {$fanout_buffer eq "" || $d < $fanout_distance} {
                set fanout_buffer $inst
                set fanout_distance $d
            }
        }
        if {$fanout_buffer eq "" || $fanout_distance > $::light_reach} {
            fail "no free spare buffer beside the driver at ([join [lmap v $point { format %.0f [expr {$v / double($::dbu)}] }] {, }]) to fan out [llength $bundle] loads"
        }
        dict set ::used [$fanout_buffer getName] 1
        $fanout_buffer setDoNotTouch 0
        set input [pin $fanout_buffer A]
        set tie [$input getNet]
        touch $tie
        $tie setDoNotTouch 0
        $input disconnect
        $input connect $net
        incr ::repeaters
        puts [format "change: fanout buffer %s at (%.0f, %.0f) for %d loads" [$fanout_buffer getName] \
            {*}[lmap v [center $fanout_buffer] { expr {$v / double($::dbu)} }] [llength $bundle]]
        set fanout_out [odb::dbNet_create $::block [$::block makeNewNetName]]
        [output_pin $fanout_buffer] connect $fanout_out
        set fanout_reach [expr {[regexp {_1$} [[$fanout_buffer getMaster] getName]] ? $::weak_reach : $::reach}]
        set pending_fanout [list $fanout_out [center $fanout_buffer] $bundle $fanout_reach]
    }
    lappend ::change_nets $net
    touch $net

    foreach group $groups {
        set toward [field [center [[lindex $group 0] getInst]] 4000000]

        # A free reserved chain that starts within reach and passes near the loads carries them
        set highway [free_chain $around $toward $point $reach]
        if {$highway ne ""} {
            lassign $highway chain stage
            set first [$::block findInst spare_chain${chain}_0]
            $first setDoNotTouch 0
            set input [pin $first A]
            set tie [$input getNet]
            touch $tie
            $tie setDoNotTouch 0
            $input disconnect
            $input connect $net
            set ::free_chains [lsearch -all -inline -not $::free_chains $chain]
            dict set ::used [$first getName] 1
            set tap [$::block findInst spare_chain${chain}_$stage]
            set out [[output_pin $tap] getNet]
            if {$out eq "NULL"} {
                set out [odb::dbNet_create $::block [$::block makeNewNetName]]
                [output_pin $tap] connect $out
            }
            $out setDoNotTouch 0
            $tap setDoNotTouch 0
            # The rest of the chain is left unused, its first repeater tied low again by the spare
            # tie nearest to it, so that the tap drives only the change's loads: a buf_2 that
            # drove its next repeater 248 um on and a branch of 240 um reached 0.86 ns.
            set next [$::block findInst spare_chain${chain}_[expr {$stage + 1}]]
            if {$next ne "NULL"} {
                tie_low [pin $next A]
            }
            puts "change: reserved chain $chain carries [llength $group] loads from its stage $stage"
            drive $out [center $tap] $group $::reach
            continue
        }

        set sx 0
        set sy 0
        foreach iterm $group {
            lassign [center [$iterm getInst]] x y
            incr sx $x
            incr sy $y
        }
        set target [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        set toward [field [center [[lindex $group 0] getInst]] 4000000]

        # The nearest free repeater that leads toward the loads, searched at the driver's own reach
        # first and then farther. A free mux passes its A0 input on with its select tied low, so it
        # serves as a repeater where the buffers have run out; it counts a little farther.
        set spilled [expr {[path_length $around $target] <= $::reach}]
        set best ""
        foreach radius [lsort -unique -integer [list $reach $::light_reach $::reach]] {
            if {$radius < $reach} {
                continue
            }
            set best ""
            foreach inst [concat [dict get $::spares buf] [dict get $::spares mux]] {
                if {![spare_free $inst] || [path_length $around [center $inst]] > $radius} {
                    continue
                }
                set d [path_length $toward [center $inst]]
                if {[string match spare_mux_* [$inst getName]]} {
                    incr d [expr {round(20 * $::dbu)}]
                }
                if {$best eq "" || $d < $best_distance} {
                    set best $inst
                    set best_distance $d
                }
            }
            if {$best ne "" && ($spilled || $best_distance < [path_length $toward $point])} {
                break
            }
        }
        if {$best eq "" || (!$spilled && $best_distance >= [path_length $toward $point])} {
            set free 0
            foreach inst [dict get $::spares buf] {
                if {[spare_free $inst] && [path_length $around [center $inst]] <= $reach} {
                    incr free
                }
            }
            puts "change: $free free buffers within reach; best [expr {$best eq {} ? {none} : [$best getName]}] at [expr {$best eq {} ? 0 : $best_distance}], from here [path_length $toward $point]"
            fail [format "no spare buffer within reach of (%.0f, %.0f) leads to %s at (%.0f, %.0f)" \
                {*}[lmap v $point { expr {$v / double($::dbu)} }] [[[lindex $group 0] getInst] getName] \
                {*}[lmap v $target { expr {$v / double($::dbu)} }]]
        }
        dict set ::used [$best getName] 1
        $best setDoNotTouch 0
        set input [pin $best [expr {[string match spare_mux_* [$best getName]] ? "A0" : "A"}]]
        set tie [$input getNet]
        touch $tie
        $tie setDoNotTouch 0
        $input disconnect
        $input connect $net
        incr ::repeaters
        puts [format "change: repeater %s at (%.0f, %.0f) for %d loads toward (%.0f, %.0f)" [$best getName] \
            {*}[lmap v [center $best] { expr {$v / double($::dbu)} }] [llength $group] \
            {*}[lmap v $target { expr {$v / double($::dbu)} }]]
        set out [odb::dbNet_create $::block [$::block makeNewNetName]]
        [output_pin $best] connect $out
        set repeater_reach [expr {[regexp {_1$} [[$best getMaster] getName]] ? $::weak_reach : $::reach}]
        drive $out [center $best] $group $repeater_reach
    }
    if {[info exists pending_fanout]} {
        drive {*}$pending_fanout
    }
}

# Reset the new registers with the core
# Each takes the reset from the leaf of the core's reset tree at the register file's register
# nearest to it, so the reset reaches it through the tree like any other.
set core_registers {}
foreach inst [$block getInsts] {
    if {[string match u_regs.u_core.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"
            && [[$inst findITerm RESET_B] getNet] ne "NULL"} {
        lappend core_registers $inst
    }
}
for {set bit 0} {$bit < 6} {incr bit} {
    foreach inst [list $setting($bit) $working($bit)] {
        set here [center $inst]
        set nearest ""
        foreach register $core_registers {
            set d [distance $here [center $register]]
            if {$nearest eq "" || $d < $nearest_distance} {
                set nearest $register
                set nearest_distance $d
            }
        }
        set reset_net [net_of $nearest RESET_B]
        existing reset_[$reset_net getName] $reset_net
        load reset_[$reset_net getName] [free_pin [pin $inst RESET_B]]
    }
}

dict for {signal loads} $signal_loads {
    puts "change: wiring $signal to [llength $loads] loads"
    lassign [dict get $signal_driver $signal] type object
    if {$type eq "net"} {
        set driver_term [driver_of $object]
        if {$driver_term eq ""} {
            fail "$signal has no driver"
        }
        drive $object [location_of $driver_term] $loads
    } else {
        if {[$object getNet] ne "NULL"} {
            fail "the output of [[$object getInst] getName] for $signal is already connected"
        }
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $object connect $net
        set master [[[$object getInst] getMaster] getName]
        set driver_reach [expr {[regexp {_1$|__nor2_} $master] ? $weak_reach : $gate_reach}]
        drive $net [center [$object getInst]] $loads $driver_reach
    }
}

puts "change: [dict size $used] spares used, $repeaters of them as repeaters"
global_route -end_incremental

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "change: [dict size $touched] nets routed again"
detailed_route -output_drc $out_dir/13_change.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[tool_options detail_route]

# Count what the router left, with the notch's obstructions stood back from its pins
open_notch_obstructions
detailed_route -check_only -output_drc $out_dir/13_change.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set report [open $out_dir/13_change.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/13_change.antenna.rpt]
puts "change: $markers routing violations and $antennas antenna violations left"

# List the change's nets
set listing [open $out_dir/change_nets.txt w]
foreach net [lsort -unique $change_nets] {
    set driver [driver_of $net]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set span 0
    if {$driver ne ""} {
        foreach iterm $loads {
            set span [expr {max($span, [distance [location_of $driver] [center [$iterm getInst]]])}]
        }
    }
    puts $listing [format "%s %d %.1f" [$net getName] [llength $loads] [expr {$span / double($dbu)}]]
}
close $listing

save_stage 13_change
write_verilog -remove_cells $physical_cells $out_dir/13_change.v
