# Checks, parasitics and the final files of release 1.3
# The 1.2 fill stays where it is, since the fix places nothing.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]
source $flow_dir/scenes.tcl
estimate_parasitics -placement
read_budgets_behind_tree

check_placement -verbose
set antenna_count [check_antennas -report_file $out_dir/6_final_antennas.rpt]
drt::check_drc -output_file $out_dir/6_final_drc.rpt
set report [open $out_dir/6_final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "final: antennas $antenna_count, router markers $markers"

save_stage 6_final
write_verilog $out_dir/6_final.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out_dir/6_final.spef
}

# reports, with the paths through the fix
report_design_area
report_timing_summary final
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
set flop [[$block findInst spare_0_0_flop1] getName]
report_checks -path_delay min -scenes {fast shift_fast} -through $flop/QN -digits 1
report_checks -path_delay min -scenes {fast shift_fast} -to $flop/SI -digits 1
report_checks -path_delay min -scenes {fast} -to $flop/D -digits 1
report_checks -path_delay max -scenes slow -to $flop/D -digits 1
report_checks -path_delay max -scenes slow -to {ahb_hrdata[3]} -digits 1
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_cells {ahb.irq_done$*}] -filter "pin_direction == input"] -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
