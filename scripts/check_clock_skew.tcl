# Clock skew and insertion delay at registers and macro clock pins, per clock
# and corner
# Environment: CHECK_LAYOUT (.odb or .def, after the clock tree), CHECK_SDC,
# CHECK_SPEF (for a routed layout), CHECK_REPORT (optional, per-sink latencies)
#
# The limit is the one that sign-off holds clocks to on ASAP7: every register
# on a port path lies within 5% of the period, or 30 ps if that is more, of
# the mean arrival at the clock's registers. The largest skew is reported.

proc fail {reason} {
    puts "clock skew: $reason"
    puts "FAIL clock_skew: $reason"
    exit 1
}

foreach name {CHECK_LAYOUT CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(CHECK_LAYOUT)
set sdc $::env(CHECK_SDC)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

# corners, layout and constraints
source [file join [file dirname [info script]] layout.tcl]
set corners {slow fast}
define_corners {*}$corners
if {[catch {
    read_corner_liberty SS slow
    read_corner_liberty FF fast
    read_layout $layout
} message]} {
    fail $message
}
if {![file readable $sdc]} {
    fail "$sdc cannot be read"
}
set ::clock_tree_built 1
read_sdc $sdc
set clocks [all_clocks]
if {![llength $clocks]} {
    fail "$sdc defines no clock"
}
set_propagated_clock $clocks

# parasitics
# A routed layout is timed with the SPEF of its own extraction. A placed one,
# clock tree built, is estimated from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {![file readable $spef]} {
        fail "$spef cannot be read"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "read from $spef"
} elseif {$routed} {
    fail "$layout is routed: give its SPEF in CHECK_SPEF"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock skew: $layout, parasitics $parasitics"

# Arrival of the clock's rising source edge at a pin, in ps: the mean of its
# early and late arrival. A tree that inverts brings it as a fall.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\([get_name $clock] \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
                return [expr {($rise_early + $rise_late) / 2.0}]
            }
            if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
                return [expr {($fall_early + $fall_late) / 2.0}]
            }
        }
    }
    return ""
}

# Ports whose paths the budgets count: those with a delay against a clock.
# The scan and test controls are held by case analysis here, and the core
# reset is bounded by a plain maximum delay, so neither counts.
proc has_clocked_path {port direction} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max]
        set property startpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay max]
        set property endpoint_clock
    }
    expr {[llength $paths] && [get_property [lindex $paths 0] $property] ne ""}
}
set data_inputs {}
foreach port [all_inputs] {
    if {[regexp {^(test_mode|scan_en|scan_in)} [get_full_name $port]]} continue
    if {[has_clocked_path $port input]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {[regexp {^scan_out} [get_full_name $port]]} continue
    if {[has_clocked_path $port output]} {
        lappend data_outputs $port
    }
}
puts "clock skew: [llength $data_inputs] inputs and [llength $data_outputs] outputs with port budgets"
set port_cells {}
if {[llength $data_inputs]} {
    foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}
if {[llength $data_outputs]} {
    foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}

# macro clock pins
# The SRAM views carry no macro flag, so macros are found by their LEF class.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_pins [dict create]
foreach master [lsort -unique $macro_masters] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$master" *]] {
        if {[get_property $pin is_clock]} {
            dict set macro_pins [get_full_name $pin] $pin
        }
    }
}

set report [expr {$report_path eq "" ? "" : [open $report_path w]}]
if {$report ne ""} {
    puts $report "clock\tcorner\tpin\tkind\tlatency_ps"
}

set failures {}
set worst_summary ""
set worst_ratio -1.0
set largest_skew 0.0
foreach clock $clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set tolerance [expr {max(0.05 * $period, 30.0)}]

    # sinks of this clock
    set registers {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        if {![dict exists $macro_pins [get_full_name $pin]]} {
            lappend registers $pin
        }
    }
    set macros {}
    dict for {name pin} $macro_pins {
        if {$clock_name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            lappend macros $pin
        }
    }
    if {![llength $registers]} {
        lappend failures "$clock_name reaches no register"
        continue
    }

    foreach corner $corners {
        # latency at every sink
        set latency [dict create]
        set missing 0
        foreach pin [concat $registers $macros] {
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival eq ""} {
                incr missing
                continue
            }
            dict set latency $pin $arrival
        }
        if {$missing} {
            lappend failures "$clock_name $corner: no clock arrival at $missing sinks"
            continue
        }

        set register_latencies [lmap pin $registers {dict get $latency $pin}]
        set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
        set earliest [tcl::mathfunc::min {*}$register_latencies]
        set latest [tcl::mathfunc::max {*}$register_latencies]
        puts [format "clock skew: %s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $clock_name $corner [llength $registers] $earliest $latest $mean [expr {$latest - $earliest}]]

        # skew between registers joined by a path
        foreach check {setup hold} {
            with_output_to_variable text [list report_clock_skew -$check -clock $clock_name -corner $corner -digits 1]
            if {[regexp {(-?[\d.]+) (setup|hold) skew} $text -> skew]} {
                puts [format "clock skew: %s %s: largest %s skew %.1f ps (with uncertainty and CRPR)" $clock_name $corner $check $skew]
                set largest_skew [expr {max($largest_skew, abs($skew))}]
            } else {
                puts "clock skew: $clock_name $corner: no $check skew reported"
            }
        }

        # macro clock pins against the registers
        if {[llength $macros]} {
            set macro_latencies [lmap pin $macros {dict get $latency $pin}]
            set macro_earliest [tcl::mathfunc::min {*}$macro_latencies]
            set macro_latest [tcl::mathfunc::max {*}$macro_latencies]
            puts [format "clock skew: %s %s: %d macro clock pins, insertion delay %.1f to %.1f ps, %+.1f to %+.1f ps from the register mean" \
                $clock_name $corner [llength $macros] $macro_earliest $macro_latest \
                [expr {$macro_earliest - $mean}] [expr {$macro_latest - $mean}]]
        }

        # registers on port paths against the mean
        set port_pins {}
        set kinds [dict create]
        foreach pin $macros {
            dict set kinds $pin macro
        }
        foreach pin $registers {
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
                lappend port_pins $pin
                dict set kinds $pin port
            } else {
                dict set kinds $pin register
            }
        }
        set worst_pin ""
        set worst 0.0
        foreach pin $port_pins {
            set offset [expr {[dict get $latency $pin] - $mean}]
            if {$worst_pin eq "" || abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
        }
        if {$worst_pin eq ""} {
            puts "clock skew: $clock_name $corner: no register on a port path"
        } else {
            puts [format "clock skew: %s %s: %d port registers, farthest %s at %+.1f ps from the mean (allowed %.1f)" \
                $clock_name $corner [llength $port_pins] [get_full_name $worst_pin] $worst $tolerance]
            if {abs($worst) / $tolerance > $worst_ratio} {
                set worst_ratio [expr {abs($worst) / $tolerance}]
                set worst_summary [format "%+.1f ps from the mean (%s %s, allowed %.1f ps)" $worst $clock_name $corner $tolerance]
            }
            if {abs($worst) > $tolerance} {
                lappend failures [format "%s %s: port register %s %+.1f ps from the mean" \
                    $clock_name $corner [get_full_name $worst_pin] $worst]
            }
        }

        if {$report ne ""} {
            foreach pin [concat $registers $macros] {
                puts $report [format "%s\t%s\t%s\t%s\t%.1f" $clock_name $corner [get_full_name $pin] \
                    [dict get $kinds $pin] [dict get $latency $pin]]
            }
        }
    }
}
if {$report ne ""} {
    close $report
}

foreach failure $failures {
    puts "clock skew: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s clock_skew: farthest port register %s, largest skew %.1f ps" \
    $verdict [expr {$worst_summary eq "" ? "none" : $worst_summary}] $largest_skew]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
