# Simulation models of the LVT and SLVT cells, made from the kit's RVT models
# tclsh scripts/cell_models.tcl OUT_FILE
#
# The kit ships behavioural models for the RVT cells only. The other
# flavours have the same functions, so their models are the RVT modules under
# the flavour's suffix. The shared primitives stay in the RVT files, which the
# simulation reads beside this one.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh cell_models.tcl OUT_FILE"
    exit 2
}
set out_path [lindex $argv 0]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set model_files [lsort [glob -nocomplain $platform/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]]
if {[llength $model_files] != 5} {
    puts "cell models: expected five RVT model files in $platform/verilog/stdcell, found [llength $model_files]"
    exit 1
}

# The empty modules of taps, fillers and decaps come along.
set text ""
foreach path [concat $model_files [list $platform/verilog/stdcell/empty.v]] {
    set channel [open $path]
    append text [read $channel] \n
    close $channel
}
regsub -all {\mprimitive\M.*?\mendprimitive\M} $text "" text

set output [open $out_path w]
foreach flavour {L SL} {
    puts $output [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
}
close $output
puts "cell models: [llength $model_files] RVT model files renamed for LVT and SLVT in $out_path"
