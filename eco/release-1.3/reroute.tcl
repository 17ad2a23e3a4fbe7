# Wiring of the nets that release 1.3 touched, in a scratch design
# The router moves wires of other nets to make way, and reroutes any net with
# wire above its top layer. So every held net becomes a special net with its
# shapes as special wires, which the router leaves alone, and only the nets
# that gained pins are routed. wiring.py splices their new wiring into the
# trimmed DEF.

set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $out_dir/metal_trimmed.def
set block [ord::get_db_block]

# Nets that only lost pins were trimmed already and are held like the rest.
set touched {}
set listing [open $out_dir/touched_nets.txt]
foreach line [split [string trim [read $listing]] "\n"] {
  lassign [split $line "\t"] name mode
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the design"
  }
  if {$mode eq "route"} {
    lappend touched $net
  }
}
close $listing

# A held net keeps its shapes as special wires.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold_wire {net} {
  set wire [$net getWire]
  set count 0
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $count
}

# held nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} {
    continue
  }
  incr held_shapes [hold_wire $net]
  incr held
}
puts "metal: $held nets held with $held_shapes shapes"

# touched nets
set clock_nets {}
set signal_nets {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    lappend signal_nets $net
  }
}
puts "metal: [llength $clock_nets] clock and [llength $signal_nets] signal nets to route"

# clock nets on M5 and M6
# The layer range for clocks covers only nets that reach no register, so
# the leaves go in a pass of their own with the signal range set to M5-M6.
# Pins below M5 are still reached through the lower layers.
foreach net $signal_nets {
  $net setSpecial
}
set_routing_layers -signal M5-M6
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer M5 -top_routing_layer M6 -output_drc $out_dir/metal_clock_drc.rpt -verbose 1
write_def $out_dir/metal_clock.def

# signal nets on M2 to M6, with the routed clock nets held too
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    error "clock net [$net getName] was not routed"
  }
  hold_wire $net
}
foreach net $signal_nets {
  $net clearSpecial
}
set_routing_layers -signal M2-M6
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out_dir/metal_signal_drc.rpt -verbose 1
foreach net $signal_nets {
  if {[$net getWire] eq "NULL"} {
    error "signal net [$net getName] was not routed"
  }
}
write_def $out_dir/metal_signal.def
