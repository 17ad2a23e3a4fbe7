# Repair round on the routed database for the last setup and hold misses

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

source [file join [file dirname [info script]] scenes.tcl]

# extracted wires
# Each extraction goes to the timer through a SPEF read at every scene.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $::out_dir/$name.spef
  }
}
read_extraction 6_eco_before

# port budgets behind the tree
read_budgets_behind_tree

proc worst_slacks {} {
  list [worst_slack slow max] \
    [expr {min([worst_slack fast min], [worst_slack shift_slow min], [worst_slack shift_fast min])}]
}

# misses on extracted wires
set rc_rules $platform/rcx_patterns.rules
lassign [worst_slacks] setup_before hold_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# repair round
# The route stage ends with a repair of its own, so this round runs only
# where a path is short of the margins. Without one the routed files pass on
# unchanged, because extraction drops the router's patches from the database
# in memory. Sign-off's extraction read a scan input path 10 ps later than
# this one, so setup aims 20 ps above zero (ps).
set setup_margin 20
set hold_margin 3
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  # The copies are stamped with the current time, since make would take a
  # copy with its source's time, cut to the second, as older than the source.
  set routed [file rootname $::env(FLOW_FROM)]
  foreach suffix {odb def} {
    file copy -force $routed.$suffix $out_dir/6_eco.$suffix
    file mtime $out_dir/6_eco.$suffix [clock seconds]
  }
  return
}
repair_routed 2 $setup_margin $hold_margin 15 10 $rc_rules
check_antennas -report_file $out_dir/6_eco_antennas.rpt
global_connect
save_stage 6_eco

read_extraction 6_eco
lassign [worst_slacks] setup_after hold_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
