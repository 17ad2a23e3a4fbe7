# Release 1.3 on the final 1.2 database: CTRL bit 3 from the AHB group's
# spare cells. Only connections change here. Nothing is placed, removed or
# resized, and the wiring is redone for the touched nets alone by reroute.tcl.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $flow_dir/scenes.tcl
read_budgets_behind_tree

proc one_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [$::block findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no cell driver"
}

proc expect {inst pattern what} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], not the $what ($pattern)"
  }
}

proc pin_box {iterm} {
  set box [$iterm getBBox]
  return "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# logic that the fix joins, found from the registers of the RTL
set irq_enable [one_inst {ahb.irq_enable$*}]
set irq_done [one_inst {ahb.irq_done$*}]
set irq_range [one_inst {ahb.irq_status_range$*}]
set discard [one_inst {ahb.discard$*}]

# CTRL write decode: irq_enable holds its value through an AO32 whose B1 is
# the decode and A1 its inverse
set hold_gate [driver [pin_net $irq_enable D]]
expect $hold_gate AO32* "hold gate of CTRL.irq_enable"
set ctrl_write [pin_net $hold_gate B1]
set ctrl_write_n [pin_net $hold_gate A1]
expect [driver $ctrl_write_n] INV* "inverse of the CTRL write decode"
if {[pin_net [driver $ctrl_write_n] A] ne $ctrl_write} {
  error "A1 of [$hold_gate getName] is not the inverse of B1"
}

# irq_done's next state: the inverse of an AO331 with the fab reset on C and
# the three IRQ bits, inverted, on B1 to B3
set done_inverter [driver [pin_net $irq_done D]]
expect $done_inverter INV* "inverter before irq_done"
set done_gate [driver [pin_net $done_inverter A]]
expect $done_gate AO331* "gate of irq_done's next state"
set fab_reset [pin_net $done_gate C]
set range_n [pin_net $irq_range QN]
set range_pin [lindex [lmap pin {B1 B2 B3} {
  if {[pin_net $done_gate $pin] eq $range_n} { set pin } else { continue }
}] 0]
if {$range_pin eq ""} {
  error "IRQ.range does not enter [$done_gate getName]"
}
set range ""
foreach iterm [$range_n getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set range [pin_net [$iterm getInst] Y]
  }
}
if {$range eq ""} {
  error "IRQ.range has no inverter to its true value"
}

# write data bit 3 behind its input buffer
set port_net [[$block findBTerm {ahb_hwdata[3]}] getNet]
set write_data ""
foreach iterm [$port_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set write_data [pin_net [$iterm getInst] Y]
  }
}
if {$write_data eq ""} {
  error "ahb_hwdata\[3\] has no input buffer"
}

# read data bit 3 ahead of its output buffer, and the CTRL read select
# The select comes from the CTRL term of read data bit 2 (discard): an OA332
# pairs the inverted CTRL address decode with discard, and the OAI22 that
# forms bit 2 takes the inverted register read strobe on B1.
set output_buffer [driver [[$block findBTerm {ahb_hrdata[3]}] getNet]]
expect $output_buffer BUF* "output buffer of ahb_hrdata\[3\]"
set read_data [pin_net $output_buffer A]
set bit2_gate [driver [pin_net [driver [[$block findBTerm {ahb_hrdata[2]}] getNet]] A]]
expect $bit2_gate OAI22* "gate of read data bit 2"
set register_read_n [pin_net $bit2_gate B1]
set discard_n [pin_net $discard QN]
set ctrl_address_n ""
foreach iterm [$discard_n getITerms] {
  set gate [$iterm getInst]
  if {[string match OA332* [[$gate getMaster] getName]] && [$iterm getMTerm] ne "NULL"} {
    set pin [[$iterm getMTerm] getName]
    set partner [string map {2 1 3 1} $pin]
    if {$partner ne $pin} {
      set ctrl_address_n [pin_net $gate $partner]
    }
  }
}
if {$ctrl_address_n eq ""} {
  error "no CTRL address decode beside CTRL.discard"
}

# the free-running fab_clk leaf of the CTRL flops
set ctrl_leaf [pin_net $irq_enable CLK]
if {[pin_net $discard CLK] ne $ctrl_leaf} {
  error "CTRL.enable and CTRL.discard are on different leaves"
}
expect [driver $ctrl_leaf] BUF* "leaf buffer of the CTRL flops"

# spares
# A spare is still free while every input is on a tie-low net. The fix takes
# the free spares nearest to the gates that it joins, and lifts their
# dont_touch, since they are logic from then on.
set spare_list $::env(SPARES_LIST)
proc tie_net {net} {
  set source [driver $net]
  return [string match TIELO* [[$source getMaster] getName]]
}

proc free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $::hung} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      if {[$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]]} {
        return 0
      }
    }
  }
  return [expr {![string match TIELO* [[$inst getMaster] getName]]}]
}

# A spare whose tie wiring passes M7 is left, because M7 and its vias stay
# as they are and trimming its branch would cut below them.
set tie_pins [open $out_dir/tie_pins.tsv w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set tie [pin_net $inst L]
  foreach iterm [$tie getITerms] {
    set state [expr {[$iterm getInst] eq $inst ? "driver" : "pin"}]
    puts $tie_pins "[$tie getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t$state\t[pin_box $iterm]"
  }
}
close $tie_pins
exec python3 [file join [file dirname [info script]] wiring.py] hung --routed $::env(METAL_START_DEF) \
  --pins $out_dir/tie_pins.tsv --out $out_dir/hung_pins.txt
set hung {}
foreach pin [split [string trim [read [set listing [open $out_dir/hung_pins.txt]]]] "\n"] {
  lappend hung [lindex [split $pin /] 0]
}
close $listing
puts "metal: [llength [lsort -unique $hung]] spares hang from M7 and are left: [lsort -unique $hung]"

lassign [centre $done_gate] focus_x focus_y
set taken {}
proc take_spare {pattern} {
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {[$inst getName] in $::taken || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![free_spare $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $::focus_x) + abs($y - $::focus_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $pattern"
  }
  lappend ::taken [$best getName]
  $best setDoNotTouch 0
  puts [format "metal: %s %s at %.1f um from irq_done's gate" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / double($::dbu)}]]
  return $best
}

# The only spare flop on fab_clk is the AHB group's: its clock gate hangs
# on a fab_clk leaf.
set fab_spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [free_spare $inst]} {
    set gate [driver [pin_net $inst CLK]]
    if {[string match ICG* [[$gate getMaster] getName]] && [string match *fab_clk* [[pin_net $gate CLK] getName]]} {
      lappend fab_spare_flops $inst
    }
  }
}
if {[llength $fab_spare_flops] != 1} {
  error "[llength $fab_spare_flops] free spare flops on fab_clk"
}
set flop [lindex $fab_spare_flops 0]
lappend taken [$flop getName]
$flop setDoNotTouch 0
puts "metal: [$flop getName] [[$flop getMaster] getName] for CTRL.range_irq_enable"

# new connections
# A net that only loses pins keeps its wiring, trimmed of the branches to
# them (wiring.py trim). Every net that gains a pin is routed anew.
set touched [dict create]
set lost_pins {}
proc touch {net mode} {
  if {![dict exists $::touched [$net getName]] || $mode eq "route"} {
    dict set ::touched [$net getName] $mode
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net route
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    touch $old trim
    lappend ::lost_pins "[$old getName]\t[$inst getName]\t$pin\tremoved\t[pin_box $iterm]"
    $iterm disconnect
  }
  $iterm connect $net
  touch $net route
}

# the bit: D = reset ? 0 : (write ? hwdata[3] : bit), on the CTRL flops' leaf
# SDFHx1 gives QN alone, so an inverter recovers the bit. The scan link
# through SI and QN stays as it is.
set bit_inverter [take_spare INV*]
set hold_gate_new [take_spare OAI22*]
set reset_gate [take_spare NOR2*]
set bit [new_net metal_range_irq_enable]
set next_n [new_net metal_range_irq_enable_next_n]
set next [new_net metal_range_irq_enable_next]
join_pin $bit_inverter A [pin_net $flop QN]
join_pin $bit_inverter Y $bit
join_pin $hold_gate_new A1 $ctrl_write_n
join_pin $hold_gate_new A2 $write_data
join_pin $hold_gate_new B1 $ctrl_write
join_pin $hold_gate_new B2 $bit
join_pin $hold_gate_new Y $next_n
join_pin $reset_gate A $next_n
join_pin $reset_gate B $fab_reset
join_pin $reset_gate Y $next
join_pin $flop D $next
join_pin $flop CLK $ctrl_leaf

# irq_done: IRQ.range counts only with the bit set
set range_gate [take_spare NAND2*]
set range_term [new_net metal_range_irq_n]
join_pin $range_gate A $range
join_pin $range_gate B $bit
join_pin $range_gate Y $range_term
join_pin $done_gate $range_pin $range_term

# read data bit 3: the old value, or the bit while CTRL is read
set select_gate [take_spare NOR2*]
set read_gate [take_spare AOI22*]
set read_inverter [take_spare INV*]
set select [new_net metal_ctrl_read]
set read_n [new_net metal_hrdata_3_n]
set read [new_net metal_hrdata_3]
join_pin $select_gate A $register_read_n
join_pin $select_gate B $ctrl_address_n
join_pin $select_gate Y $select
join_pin $read_gate A1 $read_data
join_pin $read_gate A2 $read_data
join_pin $read_gate B1 $select
join_pin $read_gate B2 $bit
join_pin $read_gate Y $read_n
join_pin $read_inverter A $read_n
join_pin $read_inverter Y $read
join_pin $output_buffer A $read

# lists
set used [open $out_dir/spares_used.tsv w]
puts $used "# written by eco/release-1.3/connect.tcl: the spare cells that release 1.3 uses and their new connections"
puts $used "instance\tcell\tpin\tnet"
foreach name [lsort $taken] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      puts $used "$name\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
    }
  }
}
close $used

set source [open $spare_list]
set left [open $out_dir/spares_left.tsv w]
puts $left "# written by eco/release-1.3/connect.tcl: the spare cells of release 1.2 that release 1.3 leaves free"
set left_count 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[string match #* $line]} {
    continue
  }
  set name [string map {\\ {}} [lindex [split $line "\t"] 4]]
  if {$name ni $taken} {
    puts $left $line
    incr left_count
  }
}
close $source
close $left
puts "metal: [llength $taken] spares used, [expr {$left_count - 1}] left"

set listing [open $out_dir/touched_nets.txt w]
set pins [open $out_dir/trim_pins.tsv w]
foreach name [lsort [dict keys $touched]] {
  set mode [dict get $touched $name]
  puts $listing "$name\t$mode"
  if {$mode eq "trim"} {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} {
      error "$name reaches a port and cannot be trimmed"
    }
    foreach iterm [$net getITerms] {
      puts $pins "$name\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\tkept\t[pin_box $iterm]"
    }
  }
}
foreach line $lost_pins {
  if {[dict get $touched [lindex [split $line "\t"] 0]] eq "trim"} {
    puts $pins $line
  }
}
close $pins
close $listing
puts "metal: [dict size $touched] nets touched, [llength [lsearch -all [dict values $touched] trim]] of them trimmed alone"

# timing before routing, with the touched nets estimated
estimate_parasitics -placement
report_timing_summary connected
report_checks -path_delay min -scenes {fast shift_fast} -through [$flop findITerm QN] -digits 1
report_checks -path_delay min -scenes {fast shift_fast} -to [$flop findITerm SI] -digits 1
report_checks -path_delay max -scenes slow -to [$flop findITerm D] -digits 1
report_checks -path_delay max -scenes slow -to {ahb_hrdata[3]} -digits 1

save_stage metal_connected
