# The spliced DEF of release 1.3 as a database for the finishing stage

set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $out_dir/metal_routed.def
write_db $out_dir/metal_routed.odb
