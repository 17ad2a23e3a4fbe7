# Release 1.2 on the final 1.1 database: groups of spare cells on a grid over
# the free rows, in each bank channel and beside the control units, their
# inputs tied low and their flops stitched into the scan chains.

source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal M2-M7 -clock M5-M7
source $flow_dir/scenes.tcl
estimate_parasitics -placement
read_budgets_behind_tree

# start
# Fill goes, since the spares need its sites. Every start cell is locked, so
# legalization moves only the spares.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A register's clock domain is the port that its clock pin traces back to
# through gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# group sites
# A regular grid of about 20 um over the core. A point inside a macro's halo
# or a bank channel's fence, or with too little free row around it, gets no
# group. Each channel gets a group at mid-height inside its fence, and the AHB
# unit and cse_ctrl each get one at the mean place of their cells.
set core [$block getCoreArea]
set pitch [expr {20 * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set column_pitch [expr {double([$core dx]) / $columns}]
set row_pitch [expr {double([$core dy]) / $rows}]
puts [format "spares: grid of %d x %d points, %.2f x %.2f um" $columns $rows [um $column_pitch] [um $row_pitch]]

set halo [expr {2 * $dbu}]
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set fences [dict create]
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  dict set fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Free row area near a point, from the rows and the start cells in a window
# of a quarter pitch each way.
set window [expr {5 * $dbu}]
proc free_area {point} {
  lassign $point x y
  set x0 [expr {$x - $::window}]
  set x1 [expr {$x + $::window}]
  set y0 [expr {$y - $::window}]
  set y1 [expr {$y + $::window}]
  set area 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      incr area [expr {$width * $height}]
    }
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0 && ![[$inst getMaster] isBlock]} {
      incr area [expr {-$width * $height}]
    }
  }
  return [expr {$area / double($::dbu) / $::dbu}]
}

# The mix, of the drive strengths that the design uses most, RVT. Every
# input of a group is tied low by its one tie cell.
set mix {
  inv INVx1 inv INVx2 buf BUFx2 buf BUFx4 nand NAND2x1 nand NAND2x2 nor NOR2x1 nor NOR2x2
  aoi AOI22x1 oai OAI22x1 xor XOR2x2 maj MAJx2 hold HB1xp67
}
set group_area 0.0
foreach {kind cell} [concat $mix {flop SDFHx1 tie TIELOx1}] {
  set group_area [expr {$group_area + [um [[master ${cell}_ASAP7_75t_R] getWidth]] * [um [[master ${cell}_ASAP7_75t_R] getHeight]]}]
}
# A group needs its own area four times over around its point, so that it
# stays compact after legalization.
set free_needed [expr {4 * $group_area}]

set groups {}
proc add_group {kind point} {
  set column [expr {min($::columns - 1, int(([lindex $point 0] - [$::core xMin]) / $::column_pitch))}]
  set row [expr {min($::rows - 1, int(([lindex $point 1] - [$::core yMin]) / $::row_pitch))}]
  set fence ""
  dict for {name box} $::fences {
    if {[inside $point $box]} {
      set fence $name
    }
  }
  lappend ::groups [dict create kind $kind column $column row $row point $point fence $fence flops 1]
}

proc blocked {point} {
  foreach box $::blocked_boxes {
    if {[inside $point $box]} {
      return "in a macro's halo"
    }
  }
  return ""
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point [list [expr {int([$core xMin] + ($column + 0.5) * $column_pitch)}] \
      [expr {int([$core yMin] + ($row + 0.5) * $row_pitch)}]]
    set reason [blocked $point]
    dict for {name box} $fences {
      if {[inside $point $box]} {
        set reason "in the fence $name"
      }
    }
    if {$reason eq ""} {
      set free [free_area $point]
      if {$free < $free_needed} {
        set reason [format "%.1f um2 free, %.1f needed" $free $free_needed]
      }
    }
    puts [format "spares: point %d %d at %.2f %.2f um %s" $column $row [um [lindex $point 0]] [um [lindex $point 1]] \
      [expr {$reason eq "" ? "takes a group" : "has none, $reason"}]]
    if {$reason eq ""} {
      add_group grid $point
    }
  }
}

dict for {name box} $fences {
  lassign $box x0 y0 x1 y1
  add_group channel [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

foreach unit {ahb ctrl} {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  if {!$count} {
    error "no cell of the unit $unit"
  }
  add_group $unit [list [expr {$x / $count}] [expr {$y / $count}]]
}

# gaps
# Where a start cell is still more than 20 um from every group, a further
# group goes to the free place nearest to the farthest such cell, until none
# is left. Distances are straight lines between cell and group centres.
proc straight {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

set reach [expr {20 * $dbu}]
set start_places {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $cell]} {
    lappend start_places [centre $inst]
  }
}
set nearest [lmap place $start_places {
  tcl::mathfunc::min {*}[lmap group $groups {straight $place [dict get $group point]}]
}]
for {set gaps 0} {$gaps < 12} {incr gaps} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} {
    break
  }
  set place [lindex $start_places [lsearch -exact -real $nearest $worst]]
  set found ""
  foreach radius {0 1 2 3 4 5 6} {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      set point [list [expr {[lindex $place 0] + $dx * $radius * $dbu}] [expr {[lindex $place 1] + $dy * $radius * $dbu}]]
      if {$found eq "" && [inside $point [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
          && [blocked $point] eq "" && [free_area $point] >= $free_needed} {
        set found $point
      }
    }
  }
  if {$found eq ""} {
    error [format "no free place for a group near %.2f %.2f um" [um [lindex $place 0]] [um [lindex $place 1]]]
  }
  puts [format "spares: a cell at %.2f %.2f um is %.1f um from every group, a group goes to %.2f %.2f um" \
    [um [lindex $place 0]] [um [lindex $place 1]] [um $worst] [um [lindex $found 0]] [um [lindex $found 1]]]
  add_group gap $found
  set nearest [lmap place $start_places distance $nearest {
    expr {min($distance, [straight $place $found])}
  }]
}

# spare flops
# A multiple of 16, so that every chain takes the same share. Groups beyond
# that multiple carry none, gap groups first. Short of it, the control and
# then the channel groups carry a second one. The AHB group's flops are on
# fab_clk, all others on core_clk.
set chain_count 16
set flop_total [expr {$chain_count * max(1, [llength $groups] / $chain_count)}]
set extra [expr {$flop_total - [llength $groups]}]
foreach kind {gap grid channel} {
  for {set index [llength $groups]} {$index > 0 && $extra < 0} {} {
    incr index -1
    if {[dict get [lindex $groups $index] kind] eq $kind} {
      lset groups $index [dict replace [lindex $groups $index] flops 0]
      incr extra
    }
  }
}
foreach kind {ahb ctrl channel grid} {
  for {set index 0} {$index < [llength $groups] && $extra > 0} {incr index} {
    if {[dict get [lindex $groups $index] kind] eq $kind} {
      lset groups $index [dict replace [lindex $groups $index] flops 2]
      incr extra -1
    }
  }
}
puts "spares: [llength $groups] groups ($gaps for gaps), $flop_total spare flops"

# spare cells
# Each group starts as a short stack of rows at its point, and legalization
# places it into the nearest free sites. A channel's group joins its fence.
set spare_insts {}
set spare_flops {}
set taken_names [dict create]
proc spare_name {group kind} {
  set prefix spare_[dict get $group column]_[dict get $group row]_$kind
  set index 0
  while {[dict exists $::taken_names $prefix$index]} {
    incr index
  }
  dict set ::taken_names $prefix$index 1
  return $prefix$index
}

set row_height [[master INVx1_ASAP7_75t_R] getHeight]
set group_index 0
foreach group $groups {
  lassign [dict get $group point] x y
  set cells $mix
  for {set flop 0} {$flop < [dict get $group flops]} {incr flop} {
    lappend cells flop SDFHx1
  }
  lappend cells tie TIELOx1
  set members {}
  set offset 0
  set layer 0
  foreach {kind cell} $cells {
    set inst [odb::dbInst_create $block [master ${cell}_ASAP7_75t_R] [spare_name $group $kind]]
    $inst setLocation [expr {$x + $offset}] [expr {$y + ($layer - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr layer
    if {$layer == 4} {
      set layer 0
      incr offset [expr {2 * $dbu}]
    }
    lappend members $inst
    lappend spare_insts $inst
    if {$kind eq "flop"} {
      lappend spare_flops [list $inst [dict get $group kind]]
    }
  }
  if {[dict get $group fence] ne ""} {
    set fence_group [$block findGroup [dict get $group fence]]
    if {$fence_group eq "NULL"} {
      error "no group of the fence [dict get $group fence]"
    }
    foreach inst $members {
      $fence_group addInst $inst
    }
  }
  lset groups $group_index [dict set group members $members]
  incr group_index
}
puts "spares: [llength $spare_insts] spare cells created"

detailed_placement -max_displacement {20 10}
check_placement -verbose

# Each group's place is the mean of its legalized cells, and no cell may end
# far from it.
set group_index 0
foreach group $groups {
  set x 0
  set y 0
  foreach inst [dict get $group members] {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set place [list [expr {$x / [llength [dict get $group members]]}] [expr {$y / [llength [dict get $group members]]}]]
  set spread 0
  foreach inst [dict get $group members] {
    set spread [expr {max($spread, [distance $place [centre $inst]])}]
  }
  if {$spread > 12 * $dbu} {
    error [format "group %s spreads %.1f um after legalization" [dict get $group kind] [um $spread]]
  }
  lset groups $group_index [dict set group place $place]
  lset groups $group_index [dict set group spread $spread]
  incr group_index
}

# inputs
# One tie-low cell drives every other input of its group, the D pins of its
# flops among them.
foreach group $groups {
  set tie ""
  foreach inst [dict get $group members] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie $inst
    }
  }
  set net [odb::dbNet_create $block [$tie getName]_low]
  [$tie findITerm L] connect $net
  touch $net
  foreach inst [dict get $group members] {
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$flop && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      $iterm connect $net
    }
  }
}

# clocks of the spare flops
# Each flop takes the leaf of the nearest clock gate of its own domain whose
# leaf has no spare yet. Leaves hold only flops, so a later fix can move the
# clock pin to any other gate's leaf.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    incr loads
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && $loads} {
    lappend gate_leaves [list $inst $net [clock_port [$inst findITerm CLK]] [centre $inst]]
  }
}
puts "spares: [llength $gate_leaves] gated leaves of flops only"

set scan_enable_nets {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
    lappend scan_enable_nets [list [[$inst findITerm SE] getNet] [centre $inst]]
  }
}

set used_leaves [dict create]
set flop_domain [dict create]
foreach entry $spare_flops {
  lassign $entry inst group_kind
  set domain [expr {$group_kind eq "ahb" ? "fab_clk" : "core_clk"}]
  set place [centre $inst]
  set best ""
  set best_distance inf
  foreach leaf $gate_leaves {
    lassign $leaf gate net port gate_place
    if {$port ne $domain || [dict exists $used_leaves [$net getName]]} {
      continue
    }
    set d [distance $place $gate_place]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no gated $domain leaf left for [$inst getName]"
  }
  lassign $best gate net
  dict set used_leaves [$net getName] 1
  [$inst findITerm CLK] connect $net
  touch $net
  dict set flop_domain $inst $domain
  set best_scan ""
  set best_distance inf
  foreach candidate $scan_enable_nets {
    set d [distance $place [lindex $candidate 1]]
    if {$d < $best_distance} {
      set best_scan [lindex $candidate 0]
      set best_distance $d
    }
  }
  [$inst findITerm SE] connect $best_scan
  touch $best_scan
  puts [format "spares: %s on the leaf of %s, %.1f um away" [$inst getName] [$gate getName] [um [distance $place [lindex $best 3]]]]
}

# scan chains of the start
# Each chain is traced back from its scan_out port through the buffers and
# inverters on its shift path. Its fab flops come first, then at most one
# lockup latch, then its core flops.
proc scan_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan path net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      SDF* {
        return [list flop $inst]
      }
      DLL* {
        return [list lockup $inst]
      }
      BUF* - INV* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "scan path passes [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
}

proc scan_input {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set out_net [[$::block findBTerm scan_out\[$chain\]] getNet]
    set port_buffer [[driver_of $out_net] getInst]
    set members {}
    set source [scan_source [[$port_buffer findITerm A] getNet]]
    while {[lindex $source 0] ne "port"} {
      set inst [lindex $source 1]
      set members [linsert $members 0 $inst]
      set source [scan_source [[scan_input $inst] getNet]]
    }
    if {[lindex $source 1] ne "scan_in\[$chain\]"} {
      error "chain $chain starts at [lindex $source 1]"
    }
    lappend chains [dict create members $members end [$port_buffer findITerm A]]
  }
  return $chains
}

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc flop_count {chain} {
  set count 0
  foreach inst [dict get $chain members] {
    incr count [is_flop $inst]
  }
  return $count
}

set chains [trace_chains]
set domain_of $flop_domain
set place_of [dict create]
foreach chain $chains {
  foreach inst [dict get $chain members] {
    dict set domain_of $inst [expr {[is_flop $inst] ? [clock_port [$inst findITerm CLK]] : "lockup"}]
    dict set place_of $inst [centre $inst]
  }
}
foreach entry $spare_flops {
  set inst [lindex $entry 0]
  dict set place_of $inst [centre $inst]
}

# the pin that takes the scan data after member index
proc link_pin {chain index} {
  set members [dict get $chain members]
  if {$index == [llength $members] - 1} {
    return [dict get $chain end]
  }
  return [scan_input [lindex $members $index+1]]
}

# A spare goes only between two flops of its own domain, or for a fab spare
# between the last fab flop and the lockup latch, so no chain changes its
# ends and every fab spare stays ahead of its chain's lockup latch.
proc insertion_cost {members index inst} {
  set before [lindex $members $index]
  set after [lindex $members $index+1]
  set domain [dict get $::domain_of $inst]
  if {[dict get $::domain_of $before] ne $domain} {
    return inf
  }
  set after_domain [dict get $::domain_of $after]
  if {$after_domain ne $domain && !($domain eq "fab_clk" && $after_domain eq "lockup")} {
    return inf
  }
  set place [dict get $::place_of $inst]
  set before_place [dict get $::place_of $before]
  set after_place [dict get $::place_of $after]
  return [expr {[distance $before_place $place] + [distance $place $after_place] - [distance $before_place $after_place]}]
}

proc best_link {chain_index inst} {
  set members [dict get [lindex $::chains $chain_index] members]
  set best -1
  set best_cost inf
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set cost [insertion_cost $members $index $inst]
    if {$cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

proc insert_flop {chain_index index inst} {
  set chain [lindex $::chains $chain_index]
  set pin [link_pin $chain $index]
  set net [$pin getNet]
  [$inst findITerm SI] connect $net
  $pin disconnect
  set out [odb::dbNet_create $::block [$inst getName]_scan]
  [$inst findITerm QN] connect $out
  $pin connect $out
  touch $net
  touch $out
  dict set chain members [linsert [dict get $chain members] $index+1 $inst]
  lset ::chains $chain_index $chain
}

# Every chain takes the same share, fixed first, so no released flop changes
# chain. Spares and chain places are then matched for the least scan wire
# added in all (by the Hungarian method on each spare's cheapest link into
# each chain), and each spare goes into the cheapest link of its chain. Fab
# spares may only go to chains with a fab part.
set share [expr {[llength $spare_flops] / $chain_count}]
set fab_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach inst [dict get [lindex $chains $index] members] {
    if {[dict get $domain_of $inst] eq "fab_clk"} {
      lappend fab_chains $index
      break
    }
  }
}
puts "spares: chains with a fab part: $fab_chains"

proc assignment {costs} {
  set size [llength $costs]
  set u [lrepeat [expr {$size + 1}] 0.0]
  set v [lrepeat [expr {$size + 1}] 0.0]
  set match [lrepeat [expr {$size + 1}] 0]
  set way [lrepeat [expr {$size + 1}] 0]
  for {set row 1} {$row <= $size} {incr row} {
    lset match 0 $row
    set column0 0
    set least [lrepeat [expr {$size + 1}] inf]
    set used [lrepeat [expr {$size + 1}] 0]
    while 1 {
      lset used $column0 1
      set row0 [lindex $match $column0]
      set delta inf
      set column1 0
      for {set column 1} {$column <= $size} {incr column} {
        if {[lindex $used $column]} {
          continue
        }
        set current [expr {[lindex $costs $row0-1 $column-1] - [lindex $u $row0] - [lindex $v $column]}]
        if {$current < [lindex $least $column]} {
          lset least $column $current
          lset way $column $column0
        }
        if {[lindex $least $column] < $delta} {
          set delta [lindex $least $column]
          set column1 $column
        }
      }
      for {set column 0} {$column <= $size} {incr column} {
        if {[lindex $used $column]} {
          lset u [lindex $match $column] [expr {[lindex $u [lindex $match $column]] + $delta}]
          lset v $column [expr {[lindex $v $column] - $delta}]
        } else {
          lset least $column [expr {[lindex $least $column] - $delta}]
        }
      }
      set column0 $column1
      if {[lindex $match $column0] == 0} {
        break
      }
    }
    while {$column0} {
      set column1 [lindex $way $column0]
      lset match $column0 [lindex $match $column1]
      set column0 $column1
    }
  }
  set result [lrepeat $size -1]
  for {set column 1} {$column <= $size} {incr column} {
    lset result [expr {[lindex $match $column] - 1}] [expr {$column - 1}]
  }
  return $result
}

set lengths_before [lmap chain $chains {flop_count $chain}]
set spares [lmap entry $spare_flops {lindex $entry 0}]
set places {}
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
  lappend places {*}[lrepeat $share $chain_index]
}
set forbidden [expr {1e9 * $dbu}]
set costs [lmap inst $spares {
  set fab [expr {[dict get $domain_of $inst] eq "fab_clk"}]
  set row {}
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set cost [lindex [best_link $chain_index $inst] 1]
    if {$cost eq "inf" || ($fab && $chain_index ni $fab_chains)} {
      set cost $forbidden
    }
    lappend row {*}[lrepeat $share $cost]
  }
  set row
}]
set chosen [assignment $costs]

# Cheapest first, each into the best link of its chain as it then stands.
set order {}
foreach inst $spares place $chosen costs_of $costs {
  lappend order [list $inst [lindex $places $place] [lindex $costs_of $place]]
}
foreach entry [lsort -real -index 2 $order] {
  lassign $entry inst chain_index planned
  if {$planned >= $forbidden} {
    error "no chain takes [$inst getName]"
  }
  lassign [best_link $chain_index $inst] index cost
  if {$index < 0} {
    error "chain $chain_index has no link for [$inst getName]"
  }
  insert_flop $chain_index $index $inst
  puts [format "spares: %s into chain %d after %s, %.1f um more scan wire" [$inst getName] $chain_index \
    [[lindex [dict get [lindex $chains $chain_index] members] $index] getName] [um $cost]]
}
set lengths [lmap chain $chains {flop_count $chain}]
puts "spares: scan chains of [join $lengths {, }] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ by more than one flop"
}

# listings
# The chains are traced again from the database, so that the listing shows
# what was stitched rather than what was planned.
set listing [open $out_dir/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tkind\tdomain"
set chain_index 0
foreach chain [trace_chains] {
  set position 0
  foreach inst [dict get $chain members] {
    set kind [expr {[is_flop $inst] ? "flop" : "lockup"}]
    puts $listing "$chain_index\t$position\t[$inst getName]\t$kind\t[clock_port [$inst findITerm CLK]]"
    incr position
  }
  incr chain_index
}
foreach inst [$block getInsts] {
  if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    puts $listing "-\t-\t[$inst getName]\tunscanned\t[clock_port [$inst findITerm CLK]]"
  }
}
close $listing

set listing [open $out_dir/spares.tsv w]
puts $listing "# written by spares/layout.tcl: the spare cells of release 1.2, their places (um, lower left) and the clock gates of the spare flops"
puts $listing "group\tsite\tcolumn\trow\tinstance\tcell\tx\ty\tclock"
set group_index 0
foreach group $groups {
  foreach inst [dict get $group members] {
    lassign [$inst getLocation] x y
    set clock "-"
    if {[is_flop $inst]} {
      set clock [[[driver_of [[$inst findITerm CLK] getNet]] getInst] getName]
    }
    puts $listing [format "%d\t%s\t%d\t%d\t%s\t%s\t%.3f\t%.3f\t%s" $group_index [dict get $group kind] \
      [dict get $group column] [dict get $group row] [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $clock]
  }
  incr group_index
}
close $listing

# distance from every start cell to its nearest group
set distances {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [[$inst getMaster] isBlock]
      || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set place [centre $inst]
  set nearest inf
  foreach group $groups {
    set nearest [expr {min($nearest, [straight $place [dict get $group place]])}]
  }
  lappend distances $nearest
}
set distances [lsort -real $distances]
set count [llength $distances]
set listing [open $out_dir/spares_distance.txt w]
puts $listing "# written by spares/layout.tcl: straight distance from each start cell to the centre of its nearest spare group"
puts $listing [format "groups %d\ncells %d\nspare_flops %d\nstart_cells %d" [llength $groups] [llength $spare_insts] \
  [llength $spare_flops] $count]
foreach {label fraction} {median 0.5 p90 0.9 p99 0.99 worst 1.0} {
  set value [lindex $distances [expr {min($count - 1, int($fraction * $count))}]]
  puts $listing [format "distance_%s_um %.1f" $label [um $value]]
  puts [format "spares: distance from a start cell to its nearest group, %s %.1f um" $label [um $value]]
}
set within 0
foreach value $distances {
  if {$value <= $reach} {
    incr within
  }
}
puts $listing [format "within_20um_pct %.2f" [expr {100.0 * $within / $count}]]
close $listing

# routing of the touched nets
# Their wires go, and the incremental global route gives them new guides.
# Every other net keeps its wires.
set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "spares: [dict size $touched_nets] nets touched, $rerouted of them had wires"
global_connect
global_route -end_incremental

# The start cells, the spare gates and the nets that kept their wires are out
# of repair's reach, so it can only buffer touched nets and size new buffers.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst $spare_insts {
  if {![is_flop $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] || [string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

detailed_route -output_drc $out_dir/spares_route_drc.rpt -verbose 1

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $::out_dir/$name.spef
  }
}
read_extraction spares_connected
read_budgets_behind_tree
report_timing_summary connected

# A leaf with one more sink takes its clock a little later, which can cost
# hold on an untouched path into its flops. The data net of every such
# endpoint is given to repair as well.
proc release_hold_endpoints {} {
  set released 0
  foreach scene {slow fast shift_slow shift_fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set net [$::block findNet [get_full_name [get_nets -of_objects [get_property $path endpoint]]]]
      if {$net ne "NULL" && [$net isDoNotTouch] && ![string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 0
        touch $net
        incr released
      }
    }
  }
  return $released
}
puts "spares: [release_hold_endpoints] untouched nets into hold misses given to repair"

# repair on extracted wires, with the margins of the release's route stage
repair_routed 3 20 3 15 10 $platform/rcx_patterns.rules
check_antennas -report_file $out_dir/spares_antennas.rpt
global_connect

# Start cells get back their placement status and every start object its
# freedom. Spare gates and tie cells stay dont_touch, so that no later repair
# removes or resizes them. Spare flops stay free, since the clock tree
# builder stops at a dont_touch flop.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set keep [expr {![is_flop $inst]}]
    $inst setDoNotTouch $keep
    incr kept $keep
  }
}
puts "spares: $kept spare gates and tie cells dont_touch"
save_stage spares

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/spares.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out_dir/spares.spef
}
report_design_area
report_timing_summary routed
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_worst [worst_slack slow max]
set hold_worst [expr {min([worst_slack fast min], [worst_slack shift_slow min], [worst_slack shift_fast min])}]
if {$setup_worst < 0.0 || $hold_worst < 0.0} {
  error [format "spares: setup %.1f ps, hold %.1f ps on the routed layout" $setup_worst $hold_worst]
}
