# Scan: swap flops after the floorplan, stitch chains after global placement

if {![info exists flow_dir]} {
  source [file join [file dirname [info script]] setup.tcl]
}
set block [ord::get_db_block]
set scan_step [expr {[info exists ::env(SCAN_STEP)] ? $::env(SCAN_STEP) : "swap"}]

if {$scan_step eq "swap"} {

  # swap
  # Plain flops become the kit's mux-scan flops of the same drive. The scan
  # flop has two more pins, so each flop is rebuilt under its own name with
  # its nets and its channel group. Flops with an asynchronous reset have no
  # scan twin and are the reset synchronizer's own, so they stay plain and off
  # the chains.
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
      set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      if {$scan_master eq "NULL"} {
        error "no scan flop for [$inst getName] ($master_name)"
      }
      set name [$inst getName]
      set group [$inst getGroup]
      set nets [dict create]
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      [$inst findITerm SE] connect $scan_en
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      incr swapped
    } elseif {[regexp {^DFF} $master_name]} {
      lappend kept $inst
    }
  }
  foreach inst $kept {
    if {![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
    puts "scan: left off the chains: [$inst getName]"
  }
  puts "scan: $swapped flops swapped, [llength $kept] left plain"

  # clock gate test enables
  # Synthesis ties the test enable of the gates it infers low. In shift every
  # gate must pass the clock, so each one's SE goes to scan_en, and the tie
  # cells left without a load are removed. The gates that the RTL instantiates
  # keep theirs on test_mode. With scan_en low in capture, an inferred gate
  # still follows its enable, which the registers behind it have given up.
  set test_mode [[$block findBTerm test_mode] getNet]
  set retied 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set old_net [$se getNet]
    if {$old_net eq $test_mode} {
      continue
    }
    $se disconnect
    $se connect $scan_en
    incr retied
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  puts "scan: $retied clock gate test enables moved to scan_en"
  save_stage 3_scan

} else {

  # clock domains
  # A flop's domain is the clock port that its clock pin traces back to through
  # clock gates, buffers and inverters.
  proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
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

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  set flops {}
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set port [clock_port [$inst findITerm CLK]]
      if {$port ni {core_clk fab_clk}} {
        error "scan flop [$inst getName] is clocked from '$port'"
      }
      dict set domain $inst $port
      lappend flops $inst
    }
  }

  # The reset synchronizer's flops stay off the chains but still start a
  # crossing, the fab side's copy of the core reset, so they get a domain too
  # and the fab flop that they feed counts as a first stage.
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      set port [clock_port [$inst findITerm CLK]]
      if {$port in {core_clk fab_clk}} {
        dict set domain $inst $port
      }
    }
  }

  # A synchronizer's first stage is a flop whose D cone reaches a flop of the
  # other domain. No chain may end on one.
  proc source_flops {net} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets] > 0 && [dict size $seen] < 500} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
    return $found
  }

  set first_stage [dict create]
  foreach inst $flops {
    foreach source [source_flops [[$inst findITerm D] getNet]] {
      if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
      }
    }
  }
  puts "scan: [dict size $first_stage] synchronizer first stages"

  # chain order
  # Sixteen vertical stripes of equal flop count, each walked in bands of four
  # rows that alternate direction. Fab flops go first in their chain, so a
  # chain changes domain at most once, through a lockup latch.
  set chains 16
  set unresolved {}
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {4 * 270}]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
  set count [llength $by_x]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x
      set row_band [expr {([[$block getDieArea] yMax] - [lindex [$inst getLocation] 1]) / $band}]
      set sweep [expr {$row_band % 2 ? -$x : $x}]
      set is_fab [expr {[dict get $domain $inst] eq "fab_clk" ? 0 : 1}]
      lappend keyed [list $inst $is_fab $row_band $sweep]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set members [lmap entry $keyed {lindex $entry 0}]

    # Neither the chain nor its fab segment may end on a first stage, because
    # the chain's next element there is the scan port or the lockup latch,
    # and a first stage must feed only flops of its own clock. The last
    # member of each segment trades places with the nearest earlier member of
    # the same domain that is no first stage.
    set segment_ends {}
    set end [expr {[llength $members] - 1}]
    for {set index 0} {$index < $end} {incr index} {
      if {[dict get $domain [lindex $members $index]] ne [dict get $domain [lindex $members $index+1]]} {
        lappend segment_ends $index
      }
    }
    lappend segment_ends $end
    foreach last $segment_ends {
      if {![dict exists $first_stage [lindex $members $last]]} {
        continue
      }
      set last_domain [dict get $domain [lindex $members $last]]
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {[dict get $domain $candidate] eq $last_domain && ![dict exists $first_stage $candidate]} {
          break
        }
      }
      if {$index < 0} {
        lappend unresolved [list $chain $last]
        continue
      }
      set members [lreplace $members $index $index [lindex $members $last]]
      set members [lreplace $members $last $last $candidate]
    }
    lappend order $members
  }

  # A segment made only of first stages trades its last member with a flop of
  # the same domain from another chain, one that a flop of its own domain
  # follows there, so both chains keep their length and order of domains.
  foreach entry $unresolved {
    lassign $entry chain last
    set members [lindex $order $chain]
    set stage [lindex $members $last]
    set stage_domain [dict get $domain $stage]
    set donor ""
    for {set other 0} {$other < $chains && $donor eq ""} {incr other} {
      if {$other == $chain} {
        continue
      }
      set others [lindex $order $other]
      for {set index 0} {$index < [llength $others] - 1} {incr index} {
        set candidate [lindex $others $index]
        if {[dict get $domain $candidate] eq $stage_domain && ![dict exists $first_stage $candidate]
            && [dict get $domain [lindex $others $index+1]] eq $stage_domain} {
          set donor [list $other $index]
          break
        }
      }
    }
    if {$donor eq ""} {
      error "chain $chain: no flop to end its $stage_domain segment that is not a synchronizer's first stage"
    }
    lassign $donor other index
    set others [lindex $order $other]
    set candidate [lindex $others $index]
    lset order $other [lreplace $others $index $index $stage]
    lset order $chain [lreplace $members $last $last $candidate]
    puts "scan: chain $chain takes [$candidate getName] from chain $other for [$stage getName]"
  }

  # stitch
  # SDFH has only QN, so every flop inverts the shifted data. The lockup latch is
  # transparent while the fab clock is low and holds the fab flop's bit for the
  # half cycle in which the core flop may still be capturing.
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set listing [open $out_dir/scan_chains.tsv w]
  puts $listing "chain\tposition\tinstance\tkind\tdomain"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
    set previous $scan_in
    set position 0
    set lockups 0
    set last_domain ""
    foreach inst [lindex $order $chain] {
      set inst_domain [dict get $domain $inst]
      if {$last_domain eq "fab_clk" && $inst_domain eq "core_clk"} {
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        set lockup_net [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$lockup findITerm Q] connect $lockup_net
        $lockup setLocation {*}[$last_flop getLocation]
        $lockup setPlacementStatus PLACED
        puts $listing "$chain\t$position\tscan_lockup_$chain\tlockup\tfab_clk"
        incr position
        incr lockups
        set previous $lockup_net
      }
      [$inst findITerm SI] connect $previous
      puts $listing "$chain\t$position\t[$inst getName]\tflop\t$inst_domain"
      incr position
      set previous [output_net $inst]
      set last_domain $inst_domain
      set last_flop $inst
    }

    # scan_out
    # The port's buffer, or a new one in place of a bare tie cell, now takes
    # the chain's last flop, and a tie cell left without loads is removed.
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set tie_net NULL
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      [$driver findITerm A] connect $previous
    } elseif {$driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set driver [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $out_net
      $driver setLocation {*}[$last_flop getLocation]
      $driver setPlacementStatus PLACED
    } else {
      error "scan_out\[$chain\] has no tie-off to replace"
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain has [expr {$position - $lockups}] flops and $lockups lockup latches"
  }
  foreach inst [$block getInsts] {
    if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
      puts $listing "-\t-\t[$inst getName]\tunscanned\t[clock_port [$inst findITerm CLK]]"
    }
  }
  close $listing
}
