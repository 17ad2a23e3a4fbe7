# Both modes at both corners, from the clock tree on

# modes and corners
# In shift both clock ports carry one tester clock, so paths from fab_clk to
# core_clk registers and the table get a hold check there. Each mode is timed
# at the slow and the fast corner. Both SRAM types have one view for both.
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
# The budgets count from the mean register arrival, so the constraints are
# read again once the clocks are propagated.
proc read_budgets_behind_tree {} {
  set ::clock_tree_built 1
  uplevel #0 {read_sdc $::env(FLOW_SDC)}
  set_propagated_clock [all_clocks]
  uplevel #0 {read_sdc -mode shift $::env(FLOW_SHIFT_SDC)}
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# slack reports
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
