# Power grid of the 1.2 GHz grade: the 1.0 grid, and via windows over the M6 straps

source [file join [file dirname [info script]] setup.tcl]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps are the block's supply pins, so the level above joins them there.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# Both macros have their supply on horizontal M4 bars, so M5 straps cross each
# macro at a 2.16 um pitch and the core's M6 straps land on them.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# via windows
# A chip reaches the M6 straps through gaps in the block's M7. The grade is
# routed anew, so each strap gets windows at a fixed pitch that M7 keeps out
# of, and a chip can place its supply vias there whatever the routing. A
# window takes an M7 strap of 0.544 um with its spacing, and the strap's
# width with 0.144 um on either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set window_pitch [expr {round(8.64 * $dbu)}]
set window_width [expr {round(0.864 * $dbu)}]
set window_margin [expr {round(0.144 * $dbu)}]
set edge_margin [expr {round(2.16 * $dbu)}]
set windows [open $::out_dir/via_windows.tsv w]
puts $windows "net\tx0\ty0\tx1\ty1"
set window_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
        continue
      }
      set x_start [expr {[$wire xMin] + $edge_margin}]
      set x_end [expr {[$wire xMax] - $edge_margin}]
      set y0 [expr {[$wire yMin] - $window_margin}]
      set y1 [expr {[$wire yMax] + $window_margin}]
      set first [expr {(($x_start + $window_pitch - 1) / $window_pitch) * $window_pitch}]
      for {set x $first} {$x + $window_width <= $x_end} {incr x $window_pitch} {
        odb::dbObstruction_create $block $m7 $x $y0 [expr {$x + $window_width}] $y1
        puts $windows [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $net_name [expr {double($x) / $dbu}] \
          [expr {double($y0) / $dbu}] [expr {double($x + $window_width) / $dbu}] [expr {double($y1) / $dbu}]]
        incr window_count
      }
    }
  }
}
close $windows
puts "pdn: $window_count via windows kept free of M7"
save_stage 2_pdn
