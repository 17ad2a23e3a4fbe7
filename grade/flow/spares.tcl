# Spare groups: each instance of the spare wrapper placed as one cluster

# A group is the wrapper instance spare_<site>, and its cells are
# spare_<site>.<kind><index>. The site tells where the group goes:
# grid_<column>_<row> at the middle of that cell of a grid of about 20 um over
# the core, channel_<pair> in the middle of bank_channel_<pair>, ahb and ctrl
# at the mean place of that unit's cells, and gap_<index> at the free place
# nearest to the cell that is farthest from every other group.

proc spare_kind {inst} {
  if {![regexp {^spare_\w+\.([a-z]+)\d+$} [$inst getName] -> kind]} {
    return ""
  }
  return $kind
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc spare_straight {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# group name -> its cells, in the order of the database
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\w+)\.[a-z]+\d+$} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  if {[dict size $groups] == 0} {
    error "spares: the design holds no spare group"
  }
  return $groups
}

# the grid of release 1.2, from the core alone
proc spare_grid {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {20 * [$block getDbUnitsPerMicron]}]
  set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
  set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
  return [list $columns $rows [expr {double([$core dx]) / $columns}] [expr {double([$core dy]) / $rows}]]
}

proc spare_grid_cell {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [spare_grid] columns rows column_pitch row_pitch
  set column [expr {max(0, min($columns - 1, int(([lindex $point 0] - [$core xMin]) / $column_pitch)))}]
  set row [expr {max(0, min($rows - 1, int(([lindex $point 1] - [$core yMin]) / $row_pitch)))}]
  return [list $column $row]
}

# Macros with their 2 um halo and the bank channel fences take no group but
# their own.
proc spare_blockages {} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_free {point blockages} {
  set core [[ord::get_db_block] getCoreArea]
  if {![spare_inside $point [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]} {
    return 0
  }
  foreach box $blockages {
    if {[spare_inside $point $box]} {
      return 0
    }
  }
  return 1
}

# the free point nearest to a place, in steps of 1 um out to 10 um
proc spare_free_near {place blockages} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $place x y
  for {set radius 0} {$radius <= 10} {incr radius} {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      set point [list [expr {$x + $dx * $radius * $dbu}] [expr {$y + $dy * $radius * $dbu}]]
      if {[spare_free $point $blockages]} {
        return $point
      }
    }
  }
  error [format "spares: no free place within 10 um of %.2f %.2f um" [spare_um $x] [spare_um $y]]
}

# Called before global placement, whose timing repair would otherwise
# remove the unloaded spare buffers and inverters.
proc keep_spare_groups {} {
  set groups [spare_groups]

  # The wrapper's gates come out of synthesis with an output net that nothing
  # reads. It is removed, so an unused gate drives no net, as in release 1.2.
  set opened 0
  dict for {group members} $groups {
    foreach inst $members {
      if {[spare_kind $inst] in {tie high flop clockgate}} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          $iterm disconnect
          odb::dbNet_destroy $net
          incr opened
        }
      }
    }
  }

  # Spare gates, tie cells and tie nets are dont_touch, so no repair removes,
  # resizes or buffers them. Flops and clock gates stay free, because the
  # clock tree builder stops at a dont_touch sink.
  set kept 0
  dict for {group members} $groups {
    foreach inst $members {
      set kind [spare_kind $inst]
      if {$kind in {flop clockgate}} {
        continue
      }
      $inst setDoNotTouch 1
      incr kept
      foreach iterm [$inst getITerms] {
        if {$kind in {tie high} && [$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "spares: [dict size $groups] groups kept, $opened unread gate outputs opened, $kept gates and tie cells dont_touch"
}

# Called after global placement and before the scan chains are stitched, so
# that the chains take the spare flops where they stay. Each group goes as a
# block of four rows to its place, and detailed placement then legalizes it
# with the rest.
proc place_spare_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set groups [spare_groups]
  set blockages [spare_blockages]
  lassign [spare_grid] columns rows column_pitch row_pitch
  puts [format "spares: %d groups, grid of %d x %d cells of %.2f x %.2f um" [dict size $groups] \
    $columns $rows [spare_um $column_pitch] [spare_um $row_pitch]]

  # sites
  set places [dict create]
  set gaps {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    if {[regexp {^spare_grid_(\d+)_(\d+)$} $group -> column row]} {
      if {$column >= $columns || $row >= $rows} {
        error "spares: $group lies outside the grid of $columns x $rows"
      }
      set point [list [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}] \
        [expr {round([$core yMin] + ($row + 0.5) * $row_pitch)}]]
      set free [spare_free_near $point $blockages]
      if {$free ne $point} {
        puts [format "spares: %s moves from %.2f %.2f um, in a macro's halo or a fence, to %.2f %.2f um" $group \
          [spare_um [lindex $point 0]] [spare_um [lindex $point 1]] [spare_um [lindex $free 0]] [spare_um [lindex $free 1]]]
      }
      dict set places $group $free
    } elseif {[regexp {^spare_channel_(\d+)$} $group -> pair]} {
      set region [$block findRegion bank_channel_$pair]
      set fence [$block findGroup bank_channel_$pair]
      if {$region eq "NULL" || $fence eq "NULL"} {
        error "spares: $group has no fence bank_channel_$pair"
      }
      set box [lindex [$region getBoundaries] 0]
      dict set places $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      foreach inst [dict get $groups $group] {
        $fence addInst $inst
      }
    } elseif {[regexp {^spare_(ahb|ctrl)$} $group -> unit]} {
      set x 0
      set y 0
      set count 0
      foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
          lassign [spare_centre $inst] inst_x inst_y
          incr x $inst_x
          incr y $inst_y
          incr count
        }
      }
      if {!$count} {
        error "spares: $group has no cell of the unit $unit to stand by"
      }
      dict set places $group [spare_free_near [list [expr {$x / $count}] [expr {$y / $count}]] $blockages]
    } elseif {[regexp {^spare_gap_\d+$} $group]} {
      lappend gaps $group
    } else {
      error "spares: $group has no known site"
    }
  }

  # gaps
  # Distances are straight lines between cell centres and group places.
  set cell_places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
      lappend cell_places [spare_centre $inst]
    }
  }
  set nearest [lmap place $cell_places {
    tcl::mathfunc::min {*}[lmap point [dict values $places] {spare_straight $place $point}]
  }]
  foreach group $gaps {
    set worst [tcl::mathfunc::max {*}$nearest]
    set place [lindex $cell_places [lsearch -exact -real $nearest $worst]]
    set point [spare_free_near $place $blockages]
    puts [format "spares: a cell at %.2f %.2f um is %.1f um from every group, %s goes to %.2f %.2f um" \
      [spare_um [lindex $place 0]] [spare_um [lindex $place 1]] [spare_um $worst] $group \
      [spare_um [lindex $point 0]] [spare_um [lindex $point 1]]]
    dict set places $group $point
    set nearest [lmap place $cell_places distance $nearest {
      expr {min($distance, [spare_straight $place $point])}
    }]
  }
  puts [format "spares: every cell within %.1f um of a group's place" [spare_um [tcl::mathfunc::max {*}$nearest]]]

  # clusters
  # The widest cells go first, each into the least filled of four rows, and
  # the block is centred on the group's place on the site and row grid.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  dict for {group members} $groups {
    lassign [dict get $places $group] x y
    set by_width [lsort -integer -decreasing -index 1 [lmap inst $members {list $inst [[$inst getMaster] getWidth]}]]
    set filled {0 0 0 0}
    set slots {}
    foreach entry $by_width {
      lassign $entry inst width
      set row [lsearch -exact -integer $filled [tcl::mathfunc::min {*}$filled]]
      lappend slots [list $inst $row [lindex $filled $row]]
      lset filled $row [expr {[lindex $filled $row] + $width}]
    }
    set left [expr {[$core xMin] + round(($x - [tcl::mathfunc::max {*}$filled] / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set bottom [expr {[$core yMin] + round(($y - 2 * $row_height - [$core yMin]) / double($row_height)) * $row_height}]
    set bottom [expr {max([$core yMin], min([$core yMax] - 4 * $row_height, $bottom))}]
    foreach slot $slots {
      lassign $slot inst row offset
      $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus PLACED
    }
  }
  puts "spares: [dict size $groups] groups placed"
}

# Called after detailed placement. Each group must stay compact, and every
# spare is then FIRM, so later legalization places new cells around the groups
# and the list written here stays true to the final layout.
proc hold_spare_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [spare_groups]

  set listing [open $::env(FLOW_OUT)/spares.tsv w]
  puts $listing "# written by flow/spares.tcl: the spare cells, their groups and places (um, lower left) and the clock gates of the spare flops"
  puts $listing "group\tsite\tcolumn\trow\tinstance\tcell\tx\ty\tclock"
  set index 0
  set worst 0
  set places {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set x 0
    set y 0
    foreach inst $members {
      lassign [spare_centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set place [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    lappend places $place
    set spread 0
    foreach inst $members {
      lassign [spare_centre $inst] inst_x inst_y
      set spread [expr {max($spread, abs($inst_x - [lindex $place 0]) + abs($inst_y - [lindex $place 1]))}]
    }
    if {$spread > 8 * $dbu} {
      error [format "spares: %s spreads %.1f um after legalization" $group [spare_um $spread]]
    }
    set worst [expr {max($worst, $spread)}]

    regexp {^spare_([a-z]+)} $group -> site
    lassign [spare_grid_cell $place] column row
    foreach inst $members {
      set clock "-"
      if {[spare_kind $inst] eq "flop"} {
        set clock_net [[$inst findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set clock [[$iterm getInst] getName]
          }
        }
      }
      lassign [$inst getLocation] inst_x inst_y
      puts $listing [format "%d\t%s\t%d\t%d\t%s\t%s\t%.3f\t%.3f\t%s" $index $site $column $row [$inst getName] \
        [[$inst getMaster] getName] [spare_um $inst_x] [spare_um $inst_y] $clock]
      $inst setPlacementStatus FIRM
    }
    incr index
  }
  close $listing

  # distance from every cell to the nearest group
  set distances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set place [spare_centre $inst]
    lappend distances [tcl::mathfunc::min {*}[lmap point $places {spare_straight $place $point}]]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set figures {}
  foreach {label fraction} {median 0.5 p99 0.99 worst 1.0} {
    lappend figures [format "%s %.1f um" $label [spare_um [lindex $distances [expr {min($count - 1, int($fraction * $count))}]]]]
  }
  puts [format "spares: %d groups held, each within %.1f um of its centre; nearest group from a cell: %s" \
    $index [spare_um $worst] [join $figures {, }]]
}
