# Fill, final checks, and the final database, DEF, netlist and SPEF

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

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
