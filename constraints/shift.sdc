# Acamar-CSE scan shift mode, in ps and fF

# clocks
# The tester drives one 100 MHz shift clock into both clock ports, so the two
# clocks keep their functional names and are timed as one phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# test controls
# Shift runs with the reset synchronizer bypassed and every clock gate open.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their scan input throughout the shift.
set_case_analysis 1 [get_ports scan_en]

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

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# core ports
set core_inputs [get_ports {core_rst_n test_mode scan_en scan_in[*] atom_valid atom_step_end atom_data[*] grid_ready}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {scan_out[*] atom_ready grid_valid grid_last grid_first grid_data[*]}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# control port and interrupt
set ahb_inputs [get_ports {fab_rst_n ahb_hsel ahb_hready ahb_hwrite ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set_input_delay {*}$fab_outside -max 2000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp irq_done ahb_hrdata[*]}]
set_output_delay {*}$fab_outside -max 2000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs
