# Hand-off views of the 1.2 GHz grade's final database, one corner a session

set platform $::env(PLATFORM_DIR)
set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set model_out $::env(VIEWS_MODEL_OUT)
set corner $::env(VIEWS_CORNER)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

# libraries of this corner only
# With a second corner loaded, the timing model takes the slow clock-to-output
# for every corner, which would hide hold misses at the chip level.
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# final database
read_db $flow_out/6_final.odb
read_spef $flow_out/6_final.spef
set_mode func

# timing model
# The model's constraints have no input drivers, because the clock port's
# driver would be counted into every arc. The port budgets count from the
# mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name acamar_cse_$corner -cell_name acamar_cse $model_out/acamar_cse_$corner.lib

# Only the slow session writes the abstract and the mode constraints, which
# are the same at every corner.
if {$corner eq "slow"} {
  # abstract
  # Obstructions follow the routed metal rather than covering whole layers, so
  # the chip can reach the supply straps on M6 through the gaps in M7. The
  # abstract would also cover the via windows, whose M7 blockages only kept
  # the router out, so they are taken off in this session first, and the
  # wires grow less than by default to merge.
  set block [ord::get_db_block]
  set windows 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr windows
    }
  }
  puts "views: $windows via windows left open in the abstract"
  # The default growth of 10 merges M7 wires across 208 of the 768 windows,
  # and 8 is the largest that leaves all open, so 6 keeps a margin.
  write_abstract_lef -bloat_factor 6 $model_out/acamar_cse.lef

  # mode constraints
  # Both modes are read again in a session of their own scenes, so that the
  # written files give the port budgets against the reference pins chosen on
  # this layout rather than through the sign-off command's SDC library.
  unset ::clock_tree_built
  read_sdc $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set libraries [lmap library [get_libs *] {get_name $library}]
  define_scene slow -mode func -liberty $libraries
  define_scene shift_slow -mode shift -liberty $libraries
  read_spef -corner slow $flow_out/6_final.spef
  read_spef -corner shift_slow $flow_out/6_final.spef

  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  write_sdc -mode func $views_out/acamar_cse_func.sdc
  write_sdc -mode shift $views_out/acamar_cse_shift.sdc
}
