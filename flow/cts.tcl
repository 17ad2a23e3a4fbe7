# Clock trees of core_clk and fab_clk, then timing repair in both modes at both corners

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scenes.tcl]

# port buffers
# Every switching port meets the logic through a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# clock wires
# Clock nets route on M5 to M7, whose resistance per micron is half of M2's
# or less, and the estimate takes M5 for them. M4 is left to the macro pins.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# SRAM clocks off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the bank registers. Their clock pins are cut loose here and hung on
# the register tree once it stands.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_clocks {}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$master" *] -filter "is_clock==1"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_name $pin]]
    dict lappend macro_clocks [$inst getName] [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: clock pins of [dict size $macro_clocks] macros taken off the tree"

# tree
# The slew aim is sign-off's clock slew limit for the typical corner, here met
# at the slow one, and the skew bound keeps port registers near the mean.
build_clock_tree 30 60 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -apply_ndr half -sink_clustering_size 24

# SRAM clocks on the register tree
# Each macro hangs on a copy of the buffer that drives the nearest last-level
# net of its gate's subtree, a net that reaches register clock pins and no
# further buffers. The copy shares that buffer's input, so the macro is clocked
# with the registers it talks to, and the macro's pin load stays off their
# net. A gate with a single register has no tree, and its own net takes the
# macro.
proc leaf_nets {net} {
  set leaves {}
  set mixed {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isClocked]} {
        incr registers
      } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        incr buffers
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$registers && !$buffers} {
      lappend leaves $net
    } elseif {$registers} {
      lappend mixed $net
    }
  }
  return [expr {[llength $leaves] ? $leaves : $mixed}]
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set copies 0
dict for {macro pins} $macro_clocks {
  lassign [lindex $pins 0] iterm net_name
  set net [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set best $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    lassign [driver_xy $leaf] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set load_pins {}
  if {[string match BUF* [[$driver getMaster] getName]]} {
    incr copies
    set copy [odb::dbInst_create $block [$driver getMaster] macro_clock_buffer_$copies]
    set copy_net [odb::dbNet_create $block macro_clock_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    foreach pin $pins {
      [lindex $pin 0] connect $copy_net
    }
    puts [format "cts: %s on a copy of %s, %.1f um away" $macro [$driver getName] [expr {$best_distance / $dbu}]]
    continue
  }
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm connect $best
    lappend load_pins $macro/[[$iterm getMTerm] getName]
  }
  puts [format "cts: %s on %s, driver %.1f um away" $macro [$best getName] [expr {$best_distance / $dbu}]]

  # The table's gate sits by its one register, far from the macro, and its
  # x1 output can't drive that wire with a clean edge.
  if {$best_distance > 20 * $dbu} {
    lassign [driver_xy $best] driver_x driver_y
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins \
      -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] \
      -buffer_name gate_clock_buffer -net_name gate_clock
  }
}

# port budgets behind the tree
# The budgets count from the mean register arrival, taken at the slow corner.
read_budgets_behind_tree
estimate_parasitics -placement

# fab_clk latency
# The fab tree has a third of the core tree's latency, and in shift its
# registers feed core registers and the table on the same edge. Buffers at its
# root bring its mean latency up to the core tree's, in place of hold buffers
# on every path from the control port into the core. The crossings of the
# functional mode ignore clock latency, and the port budgets follow the tree.
set core_latency [mean_clock_arrival core_clk slow]
set fab_latency [mean_clock_arrival fab_clk slow]
puts [format "cts: mean latency core_clk %.1f ps, fab_clk %.1f ps" $core_latency $fab_latency]
set delay_buffers 0
while {$fab_latency < $core_latency - 15.0 && $delay_buffers < 16} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net fab_clk \
    -buffer_name fab_clock_delay -net_name fab_clock_delay
  incr delay_buffers
  estimate_parasitics -placement
  set fab_latency [mean_clock_arrival fab_clk slow]
}
puts [format "cts: %d buffers at the fab_clk root, mean latency %.1f ps" $delay_buffers $fab_latency]
read_sdc $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement

# clock reports
foreach scene {slow fast shift_slow} {
  report_clock_skew -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}

# timing repair
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

save_stage 5_cts

# reports
estimate_parasitics -placement
report_design_area
foreach scene {slow fast shift_slow shift_fast} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst inf
    foreach path [find_timing_paths -scenes $scene -path_delay $delay] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "timing: %s %s wns %.1f ps tns %.1f ps failing %d" $scene $side $worst $tns [llength $paths]]
  }
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
