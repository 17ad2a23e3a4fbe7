# Die, macros, fences, pins and taps of the 1.2 GHz grade

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master
set banks {}
set table {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks $inst }
    fakeram7_64x28 { lappend table $inst }
  }
}
if {[llength $banks] != 8 || [llength $table] != 1} {
  error "expected 8 grid macros and 1 table macro, found [llength $banks] and [llength $table]"
}
set banks [lmap name [lsort -dictionary [lmap inst $banks {$inst getName}]] {$block findInst $name}]

# outline
# Frozen from the first synthesis (5,942 um2 of cells, 2,335 um2 of macros) at
# 54% of the core, 1.4:1, with a 2.16 um margin. The floorplan document derives it.
set margin 2.16
set core_rows 385
set core_sites 2729
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro corners sit on the site grid in x and on a 2.16 um grid in y, which is
# both a row boundary and an M4 track for the macros' pins.
proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# bank group
# Four facing pairs, each a mirrored bank (pins east) and a plain bank (pins
# west) around a 24 um channel for both bank pipelines.
set bank_width 8.36
set bank_height 33.6
set channel 24.0
set pair_gap 0.54
set row_gap 7.8
set east_gap 14.0
set pair_width [expr {2 * $bank_width + $channel}]
set group_width [expr {2 * $pair_width + $pair_gap}]
set group_height [expr {2 * $bank_height + $row_gap}]
set group_x [on_grid [expr {$core_x1 - $east_gap - $group_width}] $core_x0 0.054]
set group_y [on_grid [expr {($core_y0 + $core_y1 - $group_height) / 2}] $core_y0 2.16]

set channels {}
foreach pair {0 1 2 3} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set west_x [on_grid [expr {$group_x + ($pair % 2) * ($pair_width + $pair_gap)}] $core_x0 0.054]
  set east_x [on_grid [expr {$west_x + $bank_width + $channel}] $core_x0 0.054]
  set y [on_grid [expr {$group_y + ($pair / 2) * ($bank_height + $row_gap)}] $core_y0 2.16]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  lappend channels [list $west $east [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]]
}

# table macro
# Flush with the west core edge, pins facing east to the weight unit, so no
# short rows are left between it and the die edge.
set table_y [on_grid [expr {$core_y0 + 0.62 * ($core_y1 - $core_y0)}] $core_y0 2.16]
place_macro -macro_name [$table getName] -location [list $core_x0 $table_y] -orientation MY -exact

foreach inst [concat $banks $table] {
  $inst setPlacementStatus FIRM
}

# channel fences
# Each channel is an exclusive region holding the two banks' own cells. A
# bank's cells share the prefix of its macro's path. Cells that synthesis left
# at the top level join a bank when every load they drive is in that bank.
set suffix_length 0
set names [lmap inst $banks {$inst getName}]
while {$suffix_length < [llength [split [lindex $names 0] .]] - 1} {
  set suffixes [lsort -unique [lmap name $names {join [lrange [split $name .] end-$suffix_length end] .}]]
  if {[llength $suffixes] != 1} {
    break
  }
  incr suffix_length
}
set prefixes [lmap name $names {string cat [join [lrange [split $name .] 0 end-$suffix_length] .] .}]

set owner [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach bank $banks prefix $prefixes {
    if {[string first $prefix $name] == 0 && $inst ne $bank} {
      dict set owner $inst $bank
    }
  }
}

set clocked {^(DFF|SDF|ASYNC|DLL|DHL|ICG|fake)}
set queue [dict keys $owner]
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set bank [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver [$net getITerms] {
        set candidate [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $owner $candidate]
            || [regexp $clocked [[$candidate getMaster] getName]]} {
          continue
        }
        set owned 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set output_net [$output getNet]
          if {[llength [$output_net getBTerms]] > 0} {
            set owned 0
          }
          foreach load [$output_net getITerms] {
            if {[$load isInputSignal]
                && !([dict exists $owner [$load getInst]] && [dict get $owner [$load getInst]] eq $bank)} {
              set owned 0
            }
          }
        }
        if {$owned} {
          dict set owner $candidate $bank
          lappend next $candidate
        }
      }
    }
  }
  set queue $next
}

set index 0
foreach channel $channels {
  lassign $channel west east x0 y0 x1 y1
  set region [odb::dbRegion_create $block bank_channel_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region bank_channel_$index]
  set members 0
  dict for {inst bank} $owner {
    if {$bank eq $west || $bank eq $east} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: bank_channel_$index holds $members cells of [$west getName] and [$east getName]"
  incr index
}

# pins
# The grade keeps the pins of the 1.0 GHz part, so a chip's pin-to-pin
# routing takes either grade. Each signal pin is copied, shape and layer,
# from the abstract of release 1.3, whose pins are those of 1.0.
set lef [open $::env(FLOW_PINS_LEF)]
set pins 0
set pin_name ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
    set pin_name ""
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    # the supply pins are the straps, which the power grid makes
    set pin_name ""
  } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set pin_layer $layer_name
  } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "the abstract's pin $pin_name is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $pin_layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr pins
  }
}
close $lef
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in the abstract"
  }
}
puts "floorplan: $pins pins copied from the released abstract"

# taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
save_stage 1_floorplan
