# Standard-cell power of the idle run against the sustained workload's
# Environment: CHECK_NETLIST, CHECK_SDC, CHECK_SPEF (optional),
# CHECK_WORKLOAD_SAIF, CHECK_IDLE_SAIF, CHECK_WORKLOAD_WINDOW and
# CHECK_IDLE_WINDOW ("from_ns to_ns" of each run), CHECK_LIMIT_PCT
#
# Power is taken at the typical corner. The SAIF files hold the activity of
# the design's nets over each window, and every pin on a net takes its net's
# activity. The SRAM macros' power is printed but left out of the figure,
# since the limit is on standard-cell power.

proc fail {reason} {
    puts "idle power: $reason"
    puts "FAIL idle_power: $reason"
    exit 1
}

foreach name {CHECK_NETLIST CHECK_SDC CHECK_WORKLOAD_SAIF CHECK_IDLE_SAIF CHECK_WORKLOAD_WINDOW
              CHECK_IDLE_WINDOW CHECK_LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(CHECK_NETLIST)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set limit $::env(CHECK_LIMIT_PCT)
foreach path [concat $netlist $::env(CHECK_SDC) $::env(CHECK_WORKLOAD_SAIF) $::env(CHECK_IDLE_SAIF) $spef] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}

# design at the typical corner
source [file join [file dirname [info script]] layout.tcl]
if {[catch {read_corner_liberty TT} message]} {
    fail $message
}
read_verilog $netlist
link_design acamar_cse
read_sdc $::env(CHECK_SDC)
if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics from $spef"
} else {
    set parasitics "no wire parasitics"
}
puts "idle power: $netlist, typical corner, $parasitics"

# Gives every pin of each net in the SAIF file that net's toggle density and
# duty. Returns the file's duration in ns.
proc annotate {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\(TIMESCALE\s+1\s+(ps|ns)\)} $text -> unit]} {
        fail "$path has no TIMESCALE of 1 ps or 1 ns"
    }
    if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration == 0} {
        fail "$path has no duration"
    }
    if {[regexp -all {\(NET\M} $text] != 1} {
        fail "$path must hold the nets of the design alone, in one NET block"
    }
    set ticks_per_ps [expr {$unit eq "ps" ? 1.0 : 0.001}]
    set nets 0
    set missing {}
    set pins 0
    foreach {whole name high_low high unknown toggles} [regexp -all -inline -line \
            {^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)\)\s*$} $text] {
        incr nets
        set name [string map {\\ ""} $name]
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            lappend missing $name
            continue
        }
        set net_pins [get_pins -quiet -of_objects $net]
        if {![llength $net_pins]} continue
        set known [expr {$high_low + $high}]
        set duty [expr {$known ? double($high) / $known : 0.5}]
        set density [expr {$toggles / ($duration / $ticks_per_ps)}]
        set_power_activity -pins $net_pins -density $density -duty $duty
        incr pins [llength $net_pins]
    }
    if {$nets == 0} {
        fail "$path names no net"
    }
    if {[llength $missing]} {
        fail "[llength $missing] nets of $path are not in the netlist, such as [lindex $missing 0]"
    }

    # Pins left without activity would fall back on a guess.
    set total [llength [get_pins -hierarchical *]]
    if {$pins < 0.95 * $total} {
        fail [format "%s gives activity to %d of %d pins" $path $pins $total]
    }
    return [list [expr {$duration / $ticks_per_ps / 1000.0}] $pins $total]
}

# {standard cells, sequential, combinational, clock, macros} in mW
proc power_groups {} {
    with_output_to_variable text {report_power -digits 6}
    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
            dict set groups $group [expr {$total * 1000.0}]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            fail "the power report has no $group line"
        }
    }
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    return [list $cells [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
        [dict get $groups Macro]]
}

set figures [dict create]
foreach run {workload idle} {
    set saif $::env(CHECK_[string toupper $run]_SAIF)
    set window $::env(CHECK_[string toupper $run]_WINDOW)
    if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
            || ![string is double -strict [lindex $window 1]]} {
        fail "window '$window' of the $run run"
    }
    lassign $window from_ns to_ns
    lassign [annotate $saif] duration_ns pins total
    if {abs($duration_ns - ($to_ns - $from_ns)) > max(1.0, 0.001 * ($to_ns - $from_ns))} {
        fail [format "%s covers %.1f ns, the %s window %.1f ns" $saif $duration_ns $run [expr {$to_ns - $from_ns}]]
    }
    lassign [power_groups] cells sequential combinational clock macros
    dict set figures $run $cells
    puts [format "idle power: %s run, %.1f to %.1f ns (%s, %.1f ns, %d of %d pins)" \
        $run $from_ns $to_ns $saif $duration_ns $pins $total]
    puts [format "idle power:   standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW not counted" \
        $cells $sequential $combinational $clock $macros]
}

set workload [dict get $figures workload]
if {$workload <= 0.0} {
    fail "the workload run gives no standard-cell power"
}
set share [expr {100.0 * [dict get $figures idle] / $workload}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle_power %.1f%% of the workload's standard-cell power (%.3f of %.3f mW, limit %.1f%%)" \
    $verdict $share [dict get $figures idle] $workload $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
