# Acamar-CSE 1.2 GHz grade, functional mode, in ps and fF

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# test controls
# Functional mode runs with scan off and the core reset synchronizer in use.
set_case_analysis 0 [get_ports test_mode]
# Scan muxes select functional data, so only functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Both SRAM types have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {grid_valid grid_last grid_first grid_data[*]}]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# particle input
set atom_inputs [get_ports {atom_valid atom_step_end atom_data[*]}]
set_input_delay {*}$core_outside -max 400 $atom_inputs
set_input_delay {*}$core_outside -min 0 $atom_inputs
set_output_delay {*}$core_outside -max 400 [get_ports atom_ready]
set_output_delay {*}$core_outside -min 0 [get_ports atom_ready]

# grid output
set_input_delay {*}$core_outside -max 500 [get_ports grid_ready]
set_input_delay {*}$core_outside -min 0 [get_ports grid_ready]
set grid_outputs [get_ports {grid_valid grid_last grid_first grid_data[*]}]
set_output_delay {*}$core_outside -max 500 $grid_outputs
set_output_delay {*}$core_outside -min 0 $grid_outputs

# test ports
set core_controls [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 400 $core_controls
set_input_delay {*}$core_outside -min 0 $core_controls
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# control port, interrupt and fab reset
set_input_delay {*}$fab_outside -max 400 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
set ahb_inputs [get_ports {ahb_hsel ahb_hready ahb_hwrite ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp irq_done ahb_hrdata[*]}]
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# core reset
# core_rst_n asserts at any time and has no input delay. Its paths through the
# synchronizer's clear are bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# atom_ready falls in the cycle in which core_rst_n falls. The bound counts
# the 400 ps output delay of the particle port, so the forcing path has 433 ps
# inside the block.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports atom_ready]
# grid_valid, grid_first and grid_last fall in the same cycle. With the grid
# port's 500 ps output delay the forcing paths have 333 ps inside.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {grid_valid grid_first grid_last}]
# Removal at the synchronizer has no meaning for an asynchronous assertion.
set_false_path -hold -from [get_ports core_rst_n]

# clock domain crossings
# Every crossing is a level into a two-stage synchronizer, or data that its
# sender holds until the acknowledge. One core period bounds the skew between
# a request and its data, well inside the two cycles of either receiver.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks have no phase relation, so a hold check across them is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# scan inputs into fab_clk flops
# A chain that starts in the fab domain takes scan_in on a fab flop's scan
# input, which this mode never selects, because scan_en is held at 0. Such a
# path carries no crossing, so it keeps a bound of 2 ns, inside one fab period,
# in place of the crossings' one core period, which the route from the north
# pins to the control port barely met.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks fab_clk]
