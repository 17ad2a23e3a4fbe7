# Release 1.1 on the routed 1.0 database: the changed cones, the new
# registers with their clocks and scan, placement of the new cells only, and
# an incremental route of the nets that changed.

source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set eco_dir [file dirname [file normalize [info script]]]
source $::env(ECO_ENDPOINTS)

set_routing_layers -signal M2-M7 -clock M5-M7
source $flow_dir/scenes.tcl
estimate_parasitics -placement
read_budgets_behind_tree

# The start database holds fill, which the new cells need room from. Every
# cell of the start is locked, so legalization moves only new cells.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc clean {name} {
  regsub -all {[\[\]\\]} $name _ name
  return $name
}

# The database keeps the brackets of a flattened name escaped.
proc odb_name {name} {
  regsub -all {([\[\]])} $name {\\\1} name
  return $name
}

set new_insts {}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A flop's clock domain is the port that its clock pin traces back to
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

# new registers
# Synthesis gives plain flops, and each becomes the scan flop of the same
# drive, as in the released scan stage.
set scan_en [[$block findBTerm scan_en] getNet]
set new_registers [dict create]
foreach entry $eco_registers_added {
  set name [dict get $entry name]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [dict get $entry cell] -> edge drive vt]} {
    error "new register $name is a [dict get $entry cell]"
  }
  set inst [new_inst SDF${edge}x${drive}_ASAP7_75t_$vt [odb_name $name]]
  [$inst findITerm QN] connect [new_net eco_net_[clean $name]_qn]
  dict set new_registers [dict get $entry key] $inst
  dict set eco_register_names [dict get $entry key] $name
}
puts "eco: [dict size $new_registers] new registers"

# start points
# A register's output, a macro pin, or an input port behind its port buffer;
# an input that the release left unread gets a port buffer of its own.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 0} {
    set buffer [new_inst BUFx2_ASAP7_75t_R eco_input_[clean $port]]
    [$buffer findITerm A] connect $net
    set out [new_net eco_net_input_[clean $port]]
    [$buffer findITerm Y] connect $out
    touch $net
    return $out
  }
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set tie_count 0
proc start_net {net11} {
  set start [dict get $::eco_starts $net11]
  switch -glob -- $start {
    R:* {
      lassign [split $start :] - key pin
      set inst [find_inst [dict get $::eco_register_names $key]]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [new_net eco_net_[clean [$inst getName]]_$pin]
        [$inst findITerm $pin] connect $net
      }
      return $net
    }
    P:* {
      return [port_net [string range $start 2 end]]
    }
    M:* {
      set parts [split [string range $start 2 end] :]
      set inst [find_inst [lindex $parts 0]]
      return [[$inst findITerm [lindex $parts 1]] getNet]
    }
    C0 - C1 {
      set tie [new_inst [expr {$start eq "C0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}] eco_tie_[incr ::tie_count]]
      set net [new_net eco_net_tie_$::tie_count]
      [$tie findITerm [expr {$start eq "C0" ? "L" : "H"}]] connect $net
      return $net
    }
  }
  error "start point $start of $net11 has no kind"
}

proc eco_net {net11} {
  if {[dict exists $::eco_starts $net11]} {
    return [start_net $net11]
  }
  return [new_net eco_net_[clean $net11]]
}

# copied cones
foreach {name cell} $eco_cells {
  set inst [new_inst [dict get $cell cell] eco_[clean $name]]
  dict for {pin net11} [dict get $cell pins] {
    if {[catch {eco_net $net11} net]} {
      error "copied cell $name, pin $pin, net $net11: $net"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [dict size $eco_cells] cells copied"

# endpoints
# Each endpoint leaves its released driver for the copied cone. The nets it
# leaves are swept for logic that drives nothing any more.
set left_nets {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::left_nets [$old getName]
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
}

proc connect_endpoint {kind name pin net} {
  set block $::block
  switch -- $kind {
    register {
      set inst [find_inst [dict get $::eco_register_names $name]]
      reconnect [$inst findITerm $pin] $net
    }
    gate {
      reconnect [[find_inst $name] findITerm $pin] $net
    }
    port {
      set driver ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "output $name has no port buffer"
      }
      reconnect [$driver findITerm A] $net
    }
    mux {
      # enable in front of D: D = enable & data | ~(enable | QN)
      set inst [dict get $::new_registers $name]
      set data [[$inst findITerm D] getNet]
      set nor [new_inst NOR2x1_ASAP7_75t_R eco_[clean $name]_hold]
      set ao [new_inst AO21x1_ASAP7_75t_R eco_[clean $name]_load]
      [$nor findITerm A] connect $net
      [$nor findITerm B] connect [[$inst findITerm QN] getNet]
      [$nor findITerm Y] connect [new_net eco_net_[clean $name]_hold]
      [$ao findITerm A1] connect $net
      [$ao findITerm A2] connect $data
      [$ao findITerm B] connect [[$nor findITerm Y] getNet]
      [$ao findITerm Y] connect [new_net eco_net_[clean $name]_next]
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect [[$ao findITerm Y] getNet]
    }
    default {
      error "no such kind"
    }
  }
}

# The enables in front of D come last, since they take the D cone that the
# register's own endpoint connects.
set ordered_targets [concat \
  [dict filter $eco_targets script {target net11} {expr {![string match mux/* $target]}}] \
  [dict filter $eco_targets script {target net11} {string match mux/* $target}]]
dict for {target net11} $ordered_targets {
  set parts [split $target /]
  set kind [lindex $parts 0]
  set pin [lindex $parts end]
  set name [join [lrange $parts 1 end-1] /]
  if {$kind eq "port"} {
    set name [join [lrange $parts 1 end] /]
  }
  if {[catch {eco_net $net11} net]} {
    error "endpoint $target: its net $net11: $net"
  }
  if {[catch {connect_endpoint $kind $name $pin $net} message]} {
    error "endpoint $target: $message"
  }
}
puts "eco: [dict size $eco_targets] endpoints on copied cones"

# dead logic
# A released cell goes once none of its outputs drives anything. Registers,
# gates, macros and port buffers stay.
set removed {}
proc sweep {} {
  set pending $::left_nets
  set ::left_nets {}
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|SDF|DFF|DLL|DHL)} [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} {
            set busy 1
          }
        }
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend ::removed [list [$driver getName] [$master getName]]
    if {[lsearch -exact $::new_insts $driver] >= 0} {
      error "new cell [$driver getName] drives nothing"
    }
    odb::dbInst_destroy $driver
    dict unset ::touched_nets $name
    odb::dbNet_destroy $net
  }
}
sweep
puts "eco: [llength $removed] released cells removed after the endpoints"

# Released gates that 1.1 synthesis numbers anew take their 1.1 names. The
# cells that each one clocks, through the tree's buffers, are listed for the
# sign-off configuration, since their gate's name changes.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}
set listing [open $out_dir/eco_renamed.tsv w]
puts $listing "# written by eco/layout.tcl: released clock gates renamed, and the cells that they clock"
dict for {old_name new_name} $eco_gate_renames {
  set gate [find_inst $old_name]
  $gate rename [odb_name $new_name]
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    puts $listing "$old_name\t$new_name\t$sink"
  }
}
close $listing
puts "eco: [dict size $eco_gate_renames] clock gates renamed"


# gates of the new registers beside a released gate
# Each 1.1 gate of such registers becomes a copy of the released gate whose
# enable equals its own, on the same clock, enable and test enable nets. The
# released gate's own net would carry twice its sinks, at a slew far over the
# limit. The copy is one size up, because its registers are placed by their
# data and lie farther apart than a gate's registers from the released
# placement.
set listing [open $out_dir/eco_clock_gates.tsv w]
puts $listing "# written by eco/layout.tcl: clock gates added beside released ones, and their registers"
set clones [dict create]
foreach entry $eco_registers_added {
  if {[dict get $entry beside] eq ""} {
    continue
  }
  set gate_name [lindex [dict get $entry clock] 1]
  if {![dict exists $clones $gate_name]} {
    set twin [find_inst [dict get $entry beside]]
    set clone [new_inst [string map {ICGx1_ ICGx2_} [[$twin getMaster] getName]] eco_[clean $gate_name]]
    foreach pin {CLK ENA SE} {
      set net [[$twin findITerm $pin] getNet]
      [$clone findITerm $pin] connect $net
      touch $net
    }
    [$clone findITerm GCLK] connect [new_net eco_net_[clean $gate_name]_gclk]
    dict set clones $gate_name $clone
  }
  set clone [dict get $clones $gate_name]
  set inst [dict get $new_registers [dict get $entry key]]
  [$inst findITerm CLK] connect [[$clone findITerm GCLK] getNet]
  puts $listing "[$clone getName]\t[dict get $entry beside]\t[dict get $entry name]"
}
close $listing
puts "eco: [dict size $clones] clock gates copied for new registers"

# placement
# Each new cell starts at the mean of the cells and ports it connects to,
# over a few rounds so that chains of new cells settle between their ends.
# Legalization then moves only the new cells, since the start is locked.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set point [pin_location $iterm]
      if {[llength $point]} {
        lappend points $point
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Nets of many pins and clock pins would pull every cell to the middle, so
# they count only for a cell that has no other placed neighbour.
proc cell_points {inst wide} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$wide || ([[$iterm getMTerm] getSigType] ne "CLOCK" && [llength [$net getITerms]] < 40)} {
      lappend points {*}[net_points $net $inst]
    }
  }
  return $points
}

set core [$block getCoreArea]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set points [cell_points $inst 0]
    if {![llength $points]} {
      set points [cell_points $inst 1]
    }
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x / [llength $points]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y / [llength $points]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
# A copied gate goes to the middle of its registers, which its clock net
# reaches alone.
dict for {gate_name clone} $clones {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $clone} {
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
      incr count
    }
  }
  $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
  $clone setPlacementStatus PLACED
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "-" : "[[$iterm getNet] getName]:[llength [[$iterm getNet] getITerms]]"}
    }]
    error "new cell [$inst getName] connects to nothing placed, by $nets"
  }
}
detailed_placement -max_displacement {60 30}
check_placement -verbose

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Registers whose clock net already took four new sinks are passed over
# while another leaf is left, so that no leaf buffer slows down much.
set sinks_added [dict create]
proc nearest {inst names} {
  set best ""
  set best_distance inf
  set best_free ""
  set best_free_distance inf
  foreach name $names {
    set other [$::block findInst $name]
    if {$other eq "NULL"} {
      error "register $name of the start is not in the layout"
    }
    set d [distance $inst $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
    set net_name [[[$other findITerm CLK] getNet] getName]
    set added [expr {[dict exists $::sinks_added $net_name] ? [dict get $::sinks_added $net_name] : 0}]
    if {$added < 4 && $d < $best_free_distance} {
      set best_free $other
      set best_free_distance $d
    }
  }
  if {$best_free ne ""} {
    set best $best_free
  }
  dict incr ::sinks_added [[[$best findITerm CLK] getNet] getName]
  return $best
}

# clocks
# A free-running new register takes the leaf net of the nearest free-running
# register of its clock port. Every new register takes its scan enable from
# the nearest register that shares its clock, on that one's leaf of the
# scan_en tree.
set new_domain [dict create]
foreach entry $eco_registers_added {
  set inst [dict get $new_registers [dict get $entry key]]
  lassign [dict get $entry clock] kind source
  if {[dict get $entry beside] ne ""} {
    set neighbour [nearest $inst [dict get $eco_gate_registers [dict get $entry beside]]]
    set clock_net [[$inst findITerm CLK] getNet]
  } elseif {$kind eq "port"} {
    set neighbour [nearest $inst [dict get $eco_free_registers $source]]
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
  } else {
    error "new register [$inst getName] has no leaf for its clock $kind $source"
  }
  touch $clock_net
  set scan_net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_net
  touch $scan_net
  dict set new_domain $inst [clock_port [$inst findITerm CLK]]
  puts "eco: [$inst getName] clocked on [$clock_net getName], scan enable beside [$neighbour getName]"
}

# scan chains of the start
# Each chain is traced back from its scan_out port through the buffers and
# inverters that repair put on the shift path. A chain holds scan flops and at most one
# lockup latch, and its fab flops come first.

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
  for {set chain 0} {$chain < 16} {incr chain} {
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

set chains [trace_chains]
set domain_of [dict create]
foreach chain $chains {
  foreach inst [dict get $chain members] {
    dict set domain_of $inst [clock_port [$inst findITerm CLK]]
  }
}
dict for {inst port} $new_domain {
  dict set domain_of $inst $port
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

# the pin that takes the scan data after member index
proc link_pin {chain index} {
  set members [dict get $chain members]
  if {$index == [llength $members] - 1} {
    return [dict get $chain end]
  }
  return [scan_input [lindex $members $index+1]]
}

# A flop goes only between two flops of its own clock, so no segment changes
# its ends and no synchronizer's first stage ends up before a lockup latch or
# a scan_out port.
proc insertion_cost {chain index inst} {
  set members [dict get $chain members]
  if {$index + 1 >= [llength $members]} {
    return inf
  }
  set before [lindex $members $index]
  set after [lindex $members $index+1]
  if {![is_flop $before] || ![is_flop $after] || $before eq $inst || $after eq $inst} {
    return inf
  }
  set domain [dict get $::domain_of $inst]
  if {[dict get $::domain_of $before] ne $domain || [dict get $::domain_of $after] ne $domain} {
    return inf
  }
  return [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
}

proc best_link {chain_indices inst} {
  set best {}
  set best_cost inf
  foreach chain_index $chain_indices {
    set members [dict get [lindex $::chains $chain_index] members]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set cost [insertion_cost [lindex $::chains $chain_index] $index $inst]
      if {$cost < $best_cost} {
        set best [list $chain_index $index]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    error "no link of a [dict get $::domain_of $inst] segment takes [$inst getName]"
  }
  return [list {*}$best $best_cost]
}

proc insert_flop {chain_index index inst} {
  set chain [lindex $::chains $chain_index]
  set pin [link_pin $chain $index]
  set net [$pin getNet]
  [$inst findITerm SI] connect $net
  $pin disconnect
  $pin connect [[$inst findITerm QN] getNet]
  touch $net
  touch [[$inst findITerm QN] getNet]
  dict set chain members [linsert [dict get $chain members] $index+1 $inst]
  lset ::chains $chain_index $chain
}

proc remove_flop {chain_index index} {
  set chain [lindex $::chains $chain_index]
  set members [dict get $chain members]
  set inst [lindex $members $index]
  set pin [link_pin $chain $index]
  set in_net [[$inst findITerm SI] getNet]
  set old_net [$pin getNet]
  [$inst findITerm SI] disconnect
  $pin disconnect
  $pin connect $in_net
  touch $in_net
  touch $old_net
  lappend ::left_nets [$old_net getName]
  dict set chain members [lreplace $members $index $index]
  lset ::chains $chain_index $chain
}

# new flops
# Fab flops go only into chains that already have a fab part.
set fab_chains {}
set all_chains {}
for {set index 0} {$index < 16} {incr index} {
  lappend all_chains $index
  foreach inst [dict get [lindex $chains $index] members] {
    if {[dict get $domain_of $inst] eq "fab_clk"} {
      lappend fab_chains $index
      break
    }
  }
}
puts "eco: chains with a fab part: $fab_chains"
foreach inst [dict values $new_registers] {
  set allowed [expr {[dict get $domain_of $inst] eq "fab_clk" ? $fab_chains : $all_chains}]
  lassign [best_link $allowed $inst] chain_index index cost
  insert_flop $chain_index $index $inst
}

# balance
# The chains lie in stripes ordered by x. Each boundary passes the flops that
# its left side has over the mean to its neighbour, core flops nearest the
# boundary first.
set order [lsort -real -index 1 [lmap index $all_chains {
  set xs [lmap inst [dict get [lindex $chains $index] members] {lindex [$inst getLocation] 0}]
  list $index [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}]]
set order [lmap entry $order {lindex $entry 0}]
set total 0
foreach index $all_chains {
  incr total [flop_count [lindex $chains $index]]
}
set low [expr {$total / 16}]

proc movable {chain_index index} {
  set members [dict get [lindex $::chains $chain_index] members]
  if {$index <= 0 || $index >= [llength $members] - 1} {
    return 0
  }
  foreach neighbour [lrange $members $index-1 $index+1] {
    if {![is_flop $neighbour] || [dict get $::domain_of $neighbour] ne "core_clk"} {
      return 0
    }
  }
  return 1
}

proc move_flop {from to} {
  set members [dict get [lindex $::chains $from] members]
  set xs [lmap inst [dict get [lindex $::chains $to] members] {lindex [$inst getLocation] 0}]
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set candidates {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[movable $from $index]} {
      lappend candidates [list $index [expr {abs([lindex [[lindex $members $index] getLocation] 0] - $target_x)}]]
    }
  }
  set best {}
  set best_cost inf
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 39] {
    set index [lindex $candidate 0]
    set inst [lindex $members $index]
    set saving [expr {[distance [lindex $members $index-1] $inst] + [distance $inst [lindex $members $index+1]] \
      - [distance [lindex $members $index-1] [lindex $members $index+1]]}]
    lassign [best_link [list $to] $inst] - link cost
    if {$cost - $saving < $best_cost} {
      set best [list $index $link]
      set best_cost [expr {$cost - $saving}]
    }
  }
  lassign $best index link
  set inst [lindex $members $index]
  remove_flop $from $index
  insert_flop $to $link $inst
  puts "eco: scan flop [$inst getName] moves from chain $from to chain $to"
}

# Each chain ends with the mean or one flop more. Along the stripes, the
# number of chains that hold one more grows by at most one a chain, and stays
# as close as it can to what the chains hold now, so few flops move.
set remainder [expr {$total % 16}]
set held 0
set planned 0
for {set position 0} {$position < 15} {incr position} {
  incr held [expr {[flop_count [lindex $chains [lindex $order $position]]] - $low}]
  set chains_left [expr {$position + 1}]
  set least [expr {max($planned, $remainder - (16 - $chains_left))}]
  set most [expr {min($planned + 1, $chains_left, $remainder)}]
  set planned [expr {max($least, min($most, $held))}]
  set from [lindex $order $position]
  set to [lindex $order $position+1]
  for {set flow [expr {$held - $planned}]} {$flow > 0} {incr flow -1} {
    move_flop $from $to
  }
  for {set flow [expr {$held - $planned}]} {$flow < 0} {incr flow} {
    move_flop $to $from
  }
  set held $planned
}
set counts [lmap index $all_chains {flop_count [lindex $chains $index]}]
puts "eco: scan chains of [join $counts {, }] flops"
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
  error "scan chains differ by more than one flop"
}

sweep

# Nets that the ECO left without a single pin go, so that the netlist
# declares no wire that nothing uses.
set emptied 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets without pins removed"

set listing [open $out_dir/eco_removed.tsv w]
puts $listing "# written by eco/layout.tcl: released cells that drive nothing in release 1.1"
foreach entry [lsort -index 0 $removed] {
  puts $listing [join $entry \t]
}
close $listing
puts "eco: [llength $removed] released cells removed"

# The chains are traced again from the database for their listing, so the
# listing shows what was stitched rather than what was planned.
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

# routing of the touched nets
# Their wires go, and the incremental global route gives them new guides.
# Every other net keeps its wires.
set rerouted 0
dict for {name -} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched_nets] nets touched, $rerouted of them had wires"
global_connect
global_route -end_incremental

# The start cells and the nets that kept their wires are out of repair's
# reach, so it can size only new cells and buffer only touched nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# detailed route of the new guides
# Untouched nets have routes but no guides in this session, so timing before
# the detailed route would estimate them. The repair waits for extraction.
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $::out_dir/$name.spef
  }
}
read_extraction eco_connected
read_budgets_behind_tree
report_timing_summary connected

# The new sinks load some leaves of the released tree, so their registers
# take the clock a few ps later, which can cost hold on an untouched path
# into them. The data net of every such endpoint is given to repair as well.
proc release_hold_endpoints {} {
  set released 0
  foreach scene {slow fast shift_slow shift_fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set net [$::block findNet [get_full_name [get_nets -of_objects [get_property $path endpoint]]]]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        touch $net
        incr released
      }
    }
  }
  return $released
}
puts "eco: [release_hold_endpoints] untouched nets into hold misses given to repair"

# repair on extracted wires
# The margins are those of the release's own route stage.
repair_routed 3 20 3 15 10 $platform/rcx_patterns.rules
check_antennas -report_file $out_dir/eco_antennas.rpt
global_connect

# The start cells get back their placement status and every object its
# freedom, so the database reads as a routed layout again.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
save_stage eco

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out_dir/eco.spef
}
report_design_area
report_timing_summary routed
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {fast shift_slow shift_fast} -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_worst [worst_slack slow max]
set hold_worst [expr {min([worst_slack fast min], [worst_slack shift_slow min], [worst_slack shift_fast min])}]
if {$setup_worst < 0.0 || $hold_worst < 0.0} {
  error [format "eco: setup %.1f ps, hold %.1f ps on the routed ECO" $setup_worst $hold_worst]
}
