# Global route, repair on the routes, detailed route

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# layers
# Clock nets keep to M5 to M7, as in the tree stage.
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

# port budgets behind the tree
estimate_parasitics -placement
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

proc report_timing_summary {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts [format "timing: %s %s %s wns %.1f ps tns %.1f ps failing %d" $label $scene $side \
        [worst_slack $scene $delay] $tns [llength $paths]]
    }
  }
}

# global route
global_route -congestion_report_file $out_dir/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global

# repair on the global routes
# The margins cover the gap between the router's extraction and sign-off's,
# which once read 356 ps on a net that the router had within the 320 ps limit.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary repaired
save_stage 6_1_global

# The detailed route takes most of the run, so it starts only from a global
# route that is close to closing at the slow corner and clean at the fast one.
set setup_worst [worst_slack slow max]
set hold_worst [expr {min([worst_slack fast min], [worst_slack shift_slow min], [worst_slack shift_fast min])}]
if {$setup_worst < -15.0 || $hold_worst < 0.0} {
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
  error [format "global route: setup %.1f ps, hold %.1f ps, too far from closing to route in detail" \
    $setup_worst $hold_worst]
}

# detailed route
detailed_route -output_drc $out_dir/6_route_drc.rpt -verbose 1

# repair on extracted wires
repair_routed 3 3 15 10 $platform/rcx_patterns.rules
check_antennas -report_file $out_dir/6_route_antennas.rpt
global_connect
save_stage 6_route

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_route.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out_dir/6_route.spef
}
report_design_area
report_timing_summary routed
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
