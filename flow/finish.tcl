# Fill, final checks, and the final database, DEF, netlist and SPEF

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scenes.tcl]

# port budgets behind the tree
estimate_parasitics -placement
read_budgets_behind_tree

# fillers
# Every gap in the rows is filled, because the layout checks want whole rows,
# and decap cells go wherever they fit. Each threshold flavour has its own
# implant, so a gap takes fillers of its neighbours' flavour.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# final checks
set antenna_count [check_antennas -report_file $out_dir/6_final_antennas.rpt]
drt::check_drc -output_file $out_dir/6_final_drc.rpt
set report [open $out_dir/6_final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "final: antennas $antenna_count, router markers $markers"

save_stage 6_final
write_verilog $out_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out_dir/6_final.spef
}

# reports
report_design_area
report_timing_summary final
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
