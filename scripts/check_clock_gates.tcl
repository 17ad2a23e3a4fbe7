# Share of flip-flops behind a clock gate, in a netlist
# tclsh scripts/check_clock_gates.tcl NETLIST [LIMIT_PERCENT]
#
# A flop is gated when its clock pin traces back, through buffers and
# inverters only, to the output of an ICG cell whose enable is not tied high.
# Latches (lockup latches among them) are not flops and are not counted.

source [file join [file dirname [info script]] netlist.tcl]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh check_clock_gates.tcl NETLIST \[LIMIT_PERCENT\]"
    exit 2
}
lassign $argv path limit
if {$limit eq ""} {
    set limit 90.0
}

if {[catch {netlist::read $path} design]} {
    puts "clock gates: $design"
    puts "FAIL gated_flops: the netlist could not be read"
    exit 1
}
set cells [dict get $design cells]
set pins [dict get $design pins]
set assigns [dict get $design assigns]
set ports [dict get $design ports]
set drivers [netlist::drivers $design]

proc pin_net {instance pin} {
    set connections [dict get $::pins $instance]
    if {[dict exists $connections $pin]} {
        return [dict get $connections $pin]
    }
    return ""
}

# Nets that hold a constant 1: tie-high outputs and assigned constants.
proc is_high {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[regexp {^1'[bh]1$} $net]} {
            return 1
        }
        if {[dict exists $::assigns $net]} {
            set net [dict get $::assigns $net]
            continue
        }
        if {[dict exists $::drivers $net]} {
            set cell [dict get $::cells [lindex [dict get $::drivers $net] 0]]
            return [regexp {^TIEHI} $cell]
        }
        return 0
    }
    return 0
}

# The source of a clock net: {gate INSTANCE}, {port NAME}, {tied INSTANCE}
# for a gate whose enable is tied high, or {other DESCRIPTION}.
proc clock_source {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq ""} {
            return {other unconnected}
        }
        if {[dict exists $::assigns $net]} {
            set net [dict get $::assigns $net]
            continue
        }
        if {$net in $::ports} {
            return [list port $net]
        }
        if {![dict exists $::drivers $net]} {
            return [list other "undriven net $net"]
        }
        lassign [dict get $::drivers $net] instance pin
        set cell [dict get $::cells $instance]
        if {[netlist::is_clock_gate $cell]} {
            if {[is_high [pin_net $instance ENA]]} {
                return [list tied $instance]
            }
            return [list gate $instance]
        }
        if {[netlist::is_buffer $cell] || [netlist::is_inverter $cell]} {
            set net [pin_net $instance A]
            continue
        }
        return [list other "$cell $instance"]
    }
    return [list other "no end after 256 stages from $net"]
}

# trace every flop
set flops 0
set gated 0
set gates_used [dict create]
set by_unit [dict create]
set ungated_sources [dict create]
set memo [dict create]
dict for {instance cell} $cells {
    if {![netlist::is_flop $cell]} continue
    incr flops
    set unit [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "(top)"}]
    if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit {0 0}
    }
    set clock [pin_net $instance CLK]
    if {![dict exists $memo $clock]} {
        dict set memo $clock [clock_source $clock]
    }
    lassign [dict get $memo $clock] kind where
    lassign [dict get $by_unit $unit] unit_flops unit_gated
    incr unit_flops
    if {$kind eq "gate"} {
        incr gated
        incr unit_gated
        dict set gates_used $where 1
    } else {
        set label [format [dict get {port "clock port %s" tied "gate %s, enable tied high" other "clock from %s"} $kind] $where]
        dict incr ungated_sources $label
    }
    dict set by_unit $unit [list $unit_flops $unit_gated]
}

set gate_count 0
dict for {instance cell} $cells {
    if {[netlist::is_clock_gate $cell]} {
        incr gate_count
    }
}

puts "clock gates: $path"
if {$flops == 0} {
    puts "FAIL gated_flops: no flip-flop found"
    exit 1
}
puts "clock gates: $gate_count clock gate cells, [dict size $gates_used] of them in front of flops"
puts [format "clock gates: %-28s %7s %7s %7s" unit flops gated share]
foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] unit_flops unit_gated
    puts [format "clock gates: %-28s %7d %7d %6.1f%%" $unit $unit_flops $unit_gated \
        [expr {100.0 * $unit_gated / $unit_flops}]]
}
if {[dict size $ungated_sources]} {
    puts "clock gates: ungated flops by clock source"
    foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_sources] {
        puts [format "clock gates:   %6d  %s" $count $source]
    }
}

set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "%s gated_flops %.1f%% (%d of %d flops, limit %.1f%%)" $verdict $share $gated $flops $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
