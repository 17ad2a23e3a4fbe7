# Libraries, design and timing, sourced at the start of every stage

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(FLOW_OUT)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

# slow corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# design
if {[info exists ::env(FLOW_FROM)]} {
  read_db $::env(FLOW_FROM)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design acamar_cse
}
read_sdc $::env(FLOW_SDC)

# parasitics
source $platform/setRC.tcl

# routing layers
# Signals stay on M2 to M7 (M1 carries cell pins and rails). The settings need
# tracks, so a new floorplan applies them after making its tracks.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
if {[info exists ::env(FLOW_FROM)]} {
  set_layers
}

# cells kept out of repair and legalization
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DLL* DHL*}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}
