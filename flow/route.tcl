# Global route, repair on the routes, detailed route

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# layers
# Clock nets keep to M5 to M7, as in the tree stage.
set_routing_layers -signal M2-M7 -clock M5-M7

source [file join [file dirname [info script]] scenes.tcl]

# port budgets behind the tree
estimate_parasitics -placement
read_budgets_behind_tree

# global route
global_route -congestion_report_file $out_dir/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global

# repair on the global routes
# The margins cover the gap between the router's extraction and sign-off's,
# which once read 356 ps on a net that the router had within the 320 ps limit.
global_route -start_incremental
# test_mode and scan_en are constant in both modes, and their nets are
# released for the electrical repair alone, as at placement. Timing repair
# can rebuffer them with weak cells, so the electrical repair runs again
# after it.
proc repair_electrical {} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design -slew_margin 15 -cap_margin 10
  read_budgets_behind_tree
}
repair_electrical
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_electrical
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
# Setup aims 20 ps above zero, because sign-off's extraction read a scan
# input path about 10 ps later than this one (ps).
repair_routed 3 20 3 15 10 $platform/rcx_patterns.rules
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
