# Clock insertion delay and skew check

source [file join [file dirname [info script]] .. flow settings.tcl]

set misses 0
set layout_def $::env(CHECK_DEF)

# Limits
# These are the project's targets. The register skew of clk is held at the slow corner, where the
# tree is slowest. The memory clock pins join the register tree, so that the read-data registers
# and the memories see the same edge within the skew target. Port registers keep to the budget
# that the port delays assume, since those count from the registers' mean arrival.
proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set register_skew_limit [limit CHECK_REGISTER_SKEW 0.5]
set memory_spread_limit [limit CHECK_MEMORY_SPREAD 0.5]
set port_register_limit [limit CHECK_PORT_REGISTER_SPREAD 0.3]
set port_memory_limit [limit CHECK_PORT_MEMORY_SPREAD 0.5]
set skew_corner ss_100C_1v60

proc figure {name value limit pass} {
    if {$pass} {
        set verdict ok
    } else {
        set verdict MISS
        incr ::misses
    }
    puts [format "check: %-58s %-18s %-14s %s" $name $value $limit $verdict]
}

proc fail {message} {
    puts "check: $message"
    puts "check: FAIL"
    exit 1
}

proc ns {value} {
    format %.3f $value
}

# Read the views of the three corners and the layout
puts "check: reading $layout_def"
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef $macro_view_dir/$memory.lef
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach memory $memories {
        read_liberty -corner $corner $macro_view_dir/$memory.lib
    }
}
read_def $layout_def
set block [ord::get_db_block]

# Parasitics
# Extracted ones come first. The flow extracts a slow and a fast set only, so the typical corner
# takes the slow set unless it has its own.
proc env_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return ""
    }
    if {![file readable $::env($name)]} {
        fail "$name names $::env($name), which can't be read"
    }
    return $::env($name)
}
set slow_spef [env_file CHECK_SPEF_SLOW]
set fast_spef [env_file CHECK_SPEF_FAST]
set typical_spef [env_file CHECK_SPEF_TYPICAL]
set guides [env_file CHECK_GUIDES]
if {$slow_spef ne "" || $fast_spef ne ""} {
    if {$slow_spef eq "" || $fast_spef eq ""} {
        fail "CHECK_SPEF_SLOW and CHECK_SPEF_FAST must be given together"
    }
    if {$typical_spef eq ""} {
        set typical_spef $slow_spef
    }
    foreach corner $corners spef [list $slow_spef $typical_spef $fast_spef] {
        puts "check: parasitics of $corner from $spef"
        read_spef -corner $corner $spef
    }
} else {
    source $platform/setRC.tcl
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$guides ne ""} {
        read_guides $guides
        estimate_parasitics -global_routing
        set parasitics "global routes"
    } else {
        estimate_parasitics -placement
        set parasitics placement
    }
    puts "check: parasitics estimated from the $parasitics"
}

# Read the functional constraints with the clocks through the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Clock latency at a pin, midway between early and late as the port budgets count it
# Returns {clock latency} pairs for the given transition of the pin.
proc latencies {pin corner transition} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$transition eq "rise"} {
            lassign [list $rise_early $rise_late] early late
        } else {
            lassign [list $fall_early $fall_late] early late
        }
        if {$early eq "---" || $late eq "---"} {
            continue
        }
        set waveform [[sta::find_clock $clock] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        lappend found $clock [expr {($early + $late) / 2.0 - $edge_time}]
    }
    return $found
}

proc statistics {values} {
    set count [llength $values]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $minimum $mean $maximum
}

# Register sinks of each clock
# Clock gates drive part of the tree and are not sinks of it. The memories are counted apart.
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
set sinks {}
set register_clock {}
set gates 0
foreach clock $clocks {
    foreach transition {rise fall} {
        foreach pin [all_registers -${transition}_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set inst [$pin instance]
            if {[dict exists $macros [get_full_name $inst]]} {
                continue
            }
            set drives_clock 0
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $out]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                incr gates
                continue
            }
            dict set sinks $clock [get_full_name $pin] [list $pin $transition]
            dict set register_clock [get_full_name $inst] [list $clock [get_full_name $pin]]
        }
    }
}
puts "check: clock gates left out of the sinks: $gates"

# A tree must stand between each clock port and its registers
foreach clock $clocks {
    set count [expr {[dict exists $sinks $clock] ? [dict size [dict get $sinks $clock]] : 0}]
    figure "$clock register sinks" $count "> 0" [expr {$count > 0}]
    set port_net [$block findNet $clock]
    set direct 0
    set loads 0
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            incr loads
            if {[dict exists $register_clock [[$iterm getInst] getName]]} {
                incr direct
            }
        }
    }
    figure "$clock port net loads (registers among them)" "$loads ($direct)" "no register" [expr {$port_net ne "NULL" && $direct == 0}]
}

# Memory clock pins
set memory_pins {}
dict for {- inst} $macros {
    foreach name {clk0 clk1} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {![llength $pin]} {
            figure "[$inst getName]/$name" missing "present" 0
            continue
        }
        dict set memory_pins [get_full_name $pin] $pin
    }
}
figure "memory clock pins" [dict size $memory_pins] 16 [expr {[dict size $memory_pins] == 16}]

# Registers and memories on port paths
# A path to an output lists the clock tree ahead of its launching register, which is the only
# register or memory on it. Paths under a maximum-delay bound ignore clock latency (crossings
# and resets), so skew does not reach them and they are left out.
set port_registers {}
set port_memories {}
set other_ends {}
proc port_end {pins} {
    foreach pin $pins {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $::register_clock $name]} {
            lassign [dict get $::register_clock $name] clock clock_pin
            dict set ::port_registers $clock $clock_pin 1
            return
        }
        if {[dict exists $::macros $name]} {
            foreach clock_pin [dict keys $::memory_pins "$name/*"] {
                dict set ::port_memories $clock_pin 1
            }
            return
        }
    }
    lappend ::other_ends [get_full_name [lindex $pins 0]]
}
set path_options {-path_delay max -group_path_count 1000000 -unique_paths_to_endpoint}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] {*}$path_options -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} {
        port_end [list [$path_end pin]]
    }
}
foreach path_end [find_timing_paths -to [all_outputs] {*}$path_options -endpoint_path_count 100] {
    if {![$path_end is_path_delay]} {
        port_end [[$path_end path] pins]
    }
}
set port_count 0
dict for {clock pins} $port_registers {
    incr port_count [dict size $pins]
}
figure "registers on port paths" $port_count "> 0" [expr {$port_count > 0}]
figure "memory clock pins on port paths" [dict size $port_memories] "" 1
figure "port paths off registers and memories" [llength $other_ends] 0 [expr {![llength $other_ends]}]
foreach name [lrange [lsort -unique $other_ends] 0 9] {
    puts "check:   $name"
}

# Insertion delay and skew at each corner
foreach corner $corners {
    foreach clock $clocks {
        set values {}
        set times {}
        set unreached 0
        dict for {name entry} [dict get $sinks $clock] {
            lassign $entry pin transition
            set found [latencies $pin $corner $transition]
            if {![dict exists $found $clock]} {
                incr unreached
                continue
            }
            lappend values [dict get $found $clock]
            dict set times $name [dict get $found $clock]
        }
        figure "$corner $clock registers without an arrival" $unreached 0 [expr {$unreached == 0}]
        if {![llength $values]} {
            continue
        }
        lassign [statistics $values] count minimum mean maximum
        set skew [expr {$maximum - $minimum}]
        figure "$corner $clock register insertion min/mean/max" "[ns $minimum]/[ns $mean]/[ns $maximum]" "> 0" [expr {$minimum > 0}]
        if {$clock eq "clk" && $corner eq $skew_corner} {
            figure "$corner $clock register skew, ns" [ns $skew] "<= $register_skew_limit" [expr {$skew <= $register_skew_limit}]
            if {$skew > $register_skew_limit} {
                set ranked [lsort -real -stride 2 -index 1 $times]
                foreach {name time} [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
                    puts "check:   [ns $time] $name"
                }
            }
        } else {
            figure "$corner $clock register skew, ns" [ns $skew] "" 1
        }

        # Memory pins against the register mean
        set memory_values {}
        dict for {name pin} $memory_pins {
            set found [latencies $pin $corner rise]
            if {[dict exists $found $clock]} {
                lappend memory_values [dict get $found $clock]
            }
        }
        if {[llength $memory_values]} {
            lassign [statistics $memory_values] memory_count memory_minimum memory_mean memory_maximum
            set spread [expr {max($memory_maximum - $mean, $mean - $memory_minimum)}]
            figure "$corner $clock memory pins ($memory_count) min/mean/max" \
                "[ns $memory_minimum]/[ns $memory_mean]/[ns $memory_maximum]" "" 1
            figure "$corner $clock memory pins off the register mean, ns" [ns $spread] "<= $memory_spread_limit" \
                [expr {$memory_count == [dict size $memory_pins] && $spread <= $memory_spread_limit}]
            set port_spread 0.0
            foreach name [dict keys $port_memories] {
                set found [latencies [dict get $memory_pins $name] $corner rise]
                if {[dict exists $found $clock]} {
                    set port_spread [expr {max($port_spread, abs([dict get $found $clock] - $mean))}]
                }
            }
            if {[dict size $port_memories]} {
                figure "$corner $clock port memories off the mean, ns" [ns $port_spread] "<= $port_memory_limit" \
                    [expr {$port_spread <= $port_memory_limit}]
            }
        }

        # Port registers against the register mean
        if {[dict exists $port_registers $clock]} {
            set port_values {}
            foreach name [dict keys [dict get $port_registers $clock]] {
                if {[dict exists $times $name]} {
                    lappend port_values [dict get $times $name]
                }
            }
            lassign [statistics $port_values] port_count port_minimum port_mean port_maximum
            set spread [expr {max($port_maximum - $mean, $mean - $port_minimum)}]
            figure "$corner $clock port registers ($port_count) min/max, skew" \
                "[ns $port_minimum]/[ns $port_maximum], [ns [expr {$port_maximum - $port_minimum}]]" "" 1
            figure "$corner $clock port registers off the mean, ns" [ns $spread] "<= $port_register_limit" \
                [expr {$spread <= $port_register_limit}]
        }
    }
}

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
