# Failing setup endpoints at the slow corner, by unit and class
# openroad -exit grade/endpoints.tcl, with ENDPOINTS_DEF, ENDPOINTS_SDC,
# ENDPOINTS_OUT (a TSV) and PLATFORM_DIR set. Clocks are ideal before the tree.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_def $::env(ENDPOINTS_DEF)
read_sdc $::env(ENDPOINTS_SDC)
source $platform/setRC.tcl
if {[info exists ::env(ENDPOINTS_SPEF)]} {
  read_spef $::env(ENDPOINTS_SPEF)
  set_propagated_clock [all_clocks]
  # the port delays count from the mean register arrival, so the
  # constraints are read again once the clocks are propagated
  read_sdc $::env(ENDPOINTS_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# unit of a pin: the first level of its instance's name, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  regsub {\\} $instance {} instance
  return [lindex [split $instance .] 0]
}

proc class_of {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [llength [get_ports -quiet $start_name]]
  set end_port [llength [get_ports -quiet $end_name]]
  if {$start_port && $end_port} {
    return port-to-port
  }
  if {$start_port} {
    if {[string match */ENA $end_name]} {
      return port-to-gate
    }
    return port-to-register
  }
  if {$end_port} {
    return register-to-port
  }
  set start_cell [get_property [get_cells -of_objects $start] ref_name]
  set end_cell [get_property [get_cells -of_objects $end] ref_name]
  if {[string match fake* $start_cell] || [string match fake* $end_cell]} {
    return macro
  }
  if {[string match */ENA $end_name]} {
    return gate-enable
  }
  return register-to-register
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set out [open $::env(ENDPOINTS_OUT) w]
puts $out "endpoint\tstartpoint\tunit\tclass\tslack_ps"
set counts [dict create]
set worst [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set unit [unit_of $end]
  if {$unit eq "port"} {
    set unit [unit_of $start]
  }
  regsub {\[\d+\]$} $unit {[*]} unit
  set class [class_of $start $end]
  puts $out [format "%s\t%s\t%s\t%s\t%.1f" [get_full_name $end] [get_full_name $start] $unit $class $slack]
  set key [list $unit $class]
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
close $out

puts [format "endpoints: %d failing" [llength $paths]]
foreach key [lsort [dict keys $counts]] {
  puts [format "endpoints: %-16s %-20s %5d  worst %7.1f ps" {*}$key [dict get $counts $key] [dict get $worst $key]]
}

# port paths: the worst path from each handshake and data port of the core
# to a register, as delay from the pin, and the bounded reset paths from
# core_rst_n to the four forced outputs
# worst setup slack of each unit among the endpoints within 100 ps of
# failing, so that a unit that passes shows its margin (the bank loop among
# them)
set near [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100.0] {
  set unit [unit_of [get_property $path endpoint]]
  if {$unit eq "port"} {
    set unit [unit_of [get_property $path startpoint]]
  }
  regsub {\[\d+\]$} $unit {[*]} unit
  set slack [get_property $path slack]
  if {![dict exists $near $unit] || $slack < [lindex [dict get $near $unit] 0]} {
    dict set near $unit [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach unit [lsort [dict keys $near]] {
  lassign [dict get $near $unit] slack start end
  puts [format "units: %-16s worst %7.1f ps  %s to %s" $unit $slack $start $end]
}

# delay from a path's start pin to its endpoint, in the libraries' unit of ps
proc path_arrival {path} {
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

if {[info exists ::env(ENDPOINTS_PORTS_OUT)]} {
  set ports_out [open $::env(ENDPOINTS_PORTS_OUT) w]
  puts $ports_out "from\tto\tpin_to_end_ps\tslack_ps"
  foreach pattern {grid_ready atom_valid atom_data[*] atom_step_end} {
    set from [get_ports -quiet $pattern]
    if {![llength $from]} {
      error "port paths: no port $pattern"
    }
    set path [lindex [find_timing_paths -from $from -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      error "port paths: no timed path from $pattern"
    }
    set arrival [path_arrival $path]
    puts $ports_out [format "%s\t%s\t%.1f\t%.1f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $arrival [get_property $path slack]]
  }
  foreach to {atom_ready grid_valid grid_first grid_last} {
    set path [lindex [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $to] -path_delay max] 0]
    if {$path eq ""} {
      error "port paths: no timed path from core_rst_n to $to"
    }
    puts $ports_out [format "core_rst_n\t%s\t%.1f\t%.1f" $to [path_arrival $path] [get_property $path slack]]
  }
  close $ports_out
}
