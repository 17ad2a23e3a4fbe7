# Placement of the 1.2 GHz grade: global, spare groups, scan stitch, electrical repair, detailed

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# spare groups
# The spares drive nothing, so they are kept before the timing-driven
# placement would remove them, and each group is put in place before the
# scan stitch, so that the chains take the spares where they stay.
source $flow_dir/spares.tcl
keep_spare_groups

# global placement
# The grade's cells take 65% of the free area in the outline of the 1.0 GHz
# part, above the 62% that the 1.0 placement spread to.
global_placement -timing_driven -routability_driven -density 0.67
place_spare_groups
save_stage 4_1_global

# scan chains
set ::env(SCAN_STEP) stitch
source $flow_dir/scan.tcl
save_stage 4_2_stitch

# constraint gaps
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $out_dir/check_setup.rpt
set report [open $out_dir/check_setup.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  puts [join [lrange [split $gaps \n] 0 40] \n]
  error "constraint gaps, see $out_dir/check_setup.rpt"
}

# electrical repair
# scan_en and the core reset reach thousands of pins, so a fanout bound
# gives them buffer trees here rather than at clock tree time.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
# test_mode and scan_en are held constant in both modes, so repair would
# skip their nets (to the coarse clock gates and to every scan flop), whose
# slew sign-off still judges. They are released for this repair alone.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
hold_spare_groups

# supplies of every new cell
global_connect
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no $pin"
    }
  }
}

save_stage 4_place
write_verilog $out_dir/4_place.v

# reports
estimate_parasitics -placement
report_design_area
foreach clock {core_clk fab_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max] 0]
  puts [format "timing: %s wns %.1f ps tns %.1f ps failing %d" $clock \
    [expr {$worst eq "" ? 0.0 : min(0.0, [get_property $worst slack])}] $tns [llength $paths]]
}
foreach clock {core_clk fab_clk} {
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
