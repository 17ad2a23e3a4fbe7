# SLVT share of the standard cells in a netlist
# tclsh scripts/check_slvt.tcl NETLIST [LIMIT_PERCENT]
#
# Every instance of an ASAP7 standard cell counts, tie cells, clock gates and
# the clock tree included. Taps, fillers and decaps are left out, and so are
# the SRAM macros, since they have no threshold flavour.

source [file join [file dirname [info script]] netlist.tcl]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh check_slvt.tcl NETLIST \[LIMIT_PERCENT\]"
    exit 2
}
lassign $argv path limit
if {$limit eq ""} {
    set limit 28.0
}

if {[catch {netlist::read $path} design]} {
    puts "slvt: $design"
    puts "FAIL slvt_share: the netlist could not be read"
    exit 1
}

set counts [dict create R 0 L 0 SL 0]
set physical 0
set others [dict create]
dict for {instance cell} [dict get $design cells] {
    if {[netlist::is_physical_only $cell]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr others $cell
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "slvt: no standard cell in $path"
    puts "FAIL slvt_share: nothing to count"
    exit 1
}

puts "slvt: $path"
puts [format "slvt: %d standard cells counted, %d taps, fillers and decaps left out" $cells $physical]
dict for {cell count} $others {
    puts "slvt: $count instances of $cell left out"
}
foreach flavour {R L SL} {
    set count [dict get $counts $flavour]
    puts [format "slvt:   %-2s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %.1f%% (limit %.1f%%)" $verdict $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
