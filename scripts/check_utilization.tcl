# Utilization of a placed design against the floorplan's start
# Environment: CHECK_LAYOUT (.odb or .def), CHECK_TARGET_PCT, CHECK_MARGIN_PCT
#
# Cells, taps and macros count, over the core area. Fillers and decaps do not.

proc fail {reason} {
    puts "utilization: $reason"
    puts "FAIL utilization: $reason"
    exit 1
}

foreach name {CHECK_LAYOUT CHECK_TARGET_PCT CHECK_MARGIN_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(CHECK_LAYOUT)
set target $::env(CHECK_TARGET_PCT)
set margin $::env(CHECK_MARGIN_PCT)

source [file join [file dirname [info script]] layout.tcl]
if {[catch {read_layout $layout} message]} {
    fail $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas in um2
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "$layout has no core area"
}
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {[dict get $count cells] == 0} {
    fail "$layout holds no standard cell"
}
if {$unplaced > 0} {
    fail "$unplaced instances of $layout are not placed"
}

puts "utilization: $layout"
puts [format "utilization: core %.3f x %.3f um, %.1f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind {cells taps macros fill} {
    puts [format "utilization:   %-7s %7d  %10.1f um2%s" $kind [dict get $count $kind] [dict get $area $kind] \
        [expr {$kind eq "fill" ? " (not counted)" : ""}]]
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set percent [expr {100.0 * $used / $core_area}]
set verdict [expr {abs($percent - $target) <= $margin ? "PASS" : "FAIL"}]
puts [format "%s utilization %.1f%% (floorplan start %.1f%%, %+.1f points, margin %.1f)" \
    $verdict $percent $target [expr {$percent - $target}] $margin]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
