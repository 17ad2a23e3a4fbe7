# Lengths and inversions of the scan chains, for the shift simulation
# tclsh scripts/scan_chain_list.tcl CHAIN_LIST NETLIST OUT_HEX
#
# The chain list is the layout flow's table (chain, position, instance, kind,
# domain). Each listed instance is looked up in the netlist. A scan flop adds
# one shift and, having only QN, one inversion. A lockup latch is transparent
# while the launching flop's clock is low, so it adds neither. OUT_HEX has one
# line a chain for $readmemh: the length times two plus the inversion parity.

source [file join [file dirname [info script]] netlist.tcl]

proc fail {reason} {
    puts "scan chains: $reason"
    puts "FAIL scan_chain_list: $reason"
    exit 1
}

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scan_chain_list.tcl CHAIN_LIST NETLIST OUT_HEX"
    exit 2
}
lassign $argv list_path netlist_path out_path
set chains 16

if {![file readable $list_path]} {
    fail "chain list $list_path cannot be read"
}
if {[catch {netlist::read $netlist_path} design]} {
    fail $design
}
set cells [dict get $design cells]

# chain list
set channel [open $list_path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "chain\tposition\tinstance\tkind\tdomain"} {
    fail "$list_path does not start with the header chain, position, instance, kind, domain"
}
set members [dict create]
set listed [dict create]
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        fail "cannot read '$line'"
    }
    lassign $fields chain position instance kind domain
    if {$kind eq "unscanned"} continue
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chains} {
        fail "chain '$chain' in '$line'"
    }
    set name [string map {\\ ""} $instance]
    if {![dict exists $cells $name]} {
        fail "$name of chain $chain is not in $netlist_path"
    }
    if {[dict exists $listed $name]} {
        fail "$name is listed twice"
    }
    dict set listed $name $chain
    dict lappend members $chain [list $position $name $kind]
}

# length and parity
set words {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $members $chain]} {
        fail "chain $chain has no member"
    }
    set flops 0
    set latches 0
    set expected_position 0
    foreach entry [lsort -integer -index 0 [dict get $members $chain]] {
        lassign $entry position name kind
        if {$position != $expected_position} {
            fail "chain $chain skips position $expected_position"
        }
        incr expected_position
        set cell [dict get $cells $name]
        if {[regexp {^SDFH} $cell] && $kind eq "flop"} {
            incr flops
        } elseif {[regexp {^DLL} $cell] && $kind eq "lockup"} {
            incr latches
        } else {
            fail "chain $chain position $position: $name is a $cell listed as $kind"
        }
    }
    lappend words [format %x [expr {2 * $flops + $flops % 2}]]
    puts "scan chains: chain $chain, $flops flops, $latches lockup latches"
}

# scan flops that no chain names
set unlisted 0
dict for {name cell} $cells {
    if {[regexp {^SDF} $cell] && ![dict exists $listed $name]} {
        incr unlisted
    }
}
puts "scan chains: [dict size $listed] instances on $chains chains"
if {$unlisted} {
    fail "$unlisted scan flops of the netlist are on no chain"
}
set output [open $out_path w]
puts $output [join $words \n]
close $output
