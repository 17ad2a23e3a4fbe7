# Repair round on the routed database for the last setup and hold misses

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# modes and corners
# Shift is timed beside the functional mode, at both corners.
set_mode func
read_sdc $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set slow_libraries [lmap library [get_libs *] {get_name $library}]
set fast_files {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp
    read_liberty $file
    lappend fast_files $file
  }
}
lappend fast_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x28.lib
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_files
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_files
source $platform/setRC.tcl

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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

proc worst_slack {scene delay} {
  set worst inf
  foreach path [find_timing_paths -scenes $scene -path_delay $delay] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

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
# where a miss is left. Without one the routed files pass on unchanged,
# because extraction drops the router's patches from the database in memory.
if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  # The copies are stamped with the current time, since make would take a
  # copy with its source's time, cut to the second, as older than the source.
  set routed [file rootname $::env(FLOW_FROM)]
  foreach suffix {odb def} {
    file copy -force $routed.$suffix $out_dir/6_eco.$suffix
    file mtime $out_dir/6_eco.$suffix [clock seconds]
  }
  return
}
repair_routed 2 3 15 10 $rc_rules
check_antennas -report_file $out_dir/6_eco_antennas.rpt
global_connect
save_stage 6_eco

read_extraction 6_eco
lassign [worst_slacks] setup_after hold_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
