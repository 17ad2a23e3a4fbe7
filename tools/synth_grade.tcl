# gatesyn script: the 1.2 GHz grade of acamar_cse at the slow corner
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS LIBRARY...
set libraries [lassign $argv top file_list sdc out_dir threads]

set_thread_count $threads

# libraries, in the order given
foreach library $libraries {
    read_liberty $library
}

# cells kept out
# The platform bars the smallest cells for pin access. Scan and lockup cells are
# placed by the layout flow, which swaps every DFFHQN and DFFLQN for the SDFH or
# SDFL of the same drive, so flops without such a twin (the x4 flops with a Q
# output, latches) are barred too. DFFASRHQNx1 stays for the reset synchronizer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
# LVT is the base threshold of the grade, with SLVT where a path needs it.
# The RVT clock gate stays the only one, as in the 1.0 GHz part.
set_dont_use {*_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# design
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    regsub {(//|#).*} $line {} line
    set line [string trim $line]
    if {$line eq "" || [string match {[-+]*} $line]} continue
    lappend sources $line
}
close $list_channel
read_rtl -top $top {*}$sources

# register and clock gate policy
# Registers keep their RTL names and polarity, so that the sign-off RTL
# comparison and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# spare cells
# Nothing reads the spare groups and their inputs are tied, so synthesis
# would remove them. Every cell of the spare wrapper stays as written, and
# each group keeps its own tie nets.
set_dont_touch [get_cells spare_*/*]
set_dont_touch [get_nets {spare_*/low spare_*/high}]
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Paths between registers are built 10% longer than the constraints say, to
# leave room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.10}

# constraints
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the mean clock arrival at the registers, so the
# clocks arrive at every register at once here.
set_clock_latency 0 [all_clocks]

# synthesis
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/$top.v

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_register_record -flat $out_dir/registers.txt

# cell counts by unit and by threshold voltage
set netlist_channel [open $out_dir/$top.v]
set netlist [read $netlist_channel]
close $netlist_channel
set instances [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(([^;]*)\);} $netlist]
set gated_nets {}
foreach {whole cell name body} $instances {
    if {[string match ICG* $cell] && [regexp {\.GCLK\(\s*([^)\s]+)} $body -> net]} {
        dict set gated_nets $net 1
    }
}
set cells 0
set units {}
set vts {}
set flops 0
set gated_flops 0
foreach {whole cell name body} $instances {
    if {$cell in {module wire input output inout assign}} continue
    incr cells
    set name [string trimleft $name \\]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr units $unit
    set vt [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour] ? $flavour : "macro"}]
    dict incr vts $vt
    if {[string match DFF* $cell]} {
        incr flops
        if {[regexp {\.CLK\(\s*([^)\s]+)} $body -> clock] && [dict exists $gated_nets $clock]} {
            incr gated_flops
        }
    }
}
set report [open $out_dir/cells.txt w]
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "gated_flops $gated_flops"
puts $report "clock_gates [dict size $gated_nets]"
puts $report ""
puts $report "by threshold voltage"
foreach vt {L R SL macro} {
    set count [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : 0}]
    puts $report [format "%-6s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report ""
puts $report "by unit"
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %7d" $unit [dict get $units $unit]]
}
close $report
