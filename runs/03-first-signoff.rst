First whole sign-off run
========================

The first whole run of the sign-off command, on the layout of the first route,
ended in SIGNOFF FAIL after 19 minutes. Placement, grid, routing, DRC, LVS,
macros, the constraints checks, coverage and mutants passed, and the
functional mode met setup and hold at all three corners (setup slack
40 ps). Four faults of the layout flow account for every other item but two.

**Net and instance of one name.** The scan stage named each lockup latch and
the net at its output ``scan_lockup_N``. Verilog keeps both in one name space,
so the netlist that sign-off writes from the DEF can't be read, and every
check that reads it stopped::

    ERROR rtl  ... ERROR: Cannot add cell `\scan_lockup_1' because a signal
    with the same name was already created

The same names left three nets without parasitics. The scan stage now names
the net ``scan_lockup_N_q``.

**Shift mode was not timed.** In shift both clock ports carry one tester
clock, so paths from ``fab_clk`` registers into the table and into core
registers have a hold check. The fab tree was about 125 ps deep and the core
tree about 400 ps, so hold failed by up to 230 ps, and removal at the reset
synchronizer by 41 ps::

    fail hold/shift/SS: -0.23001 ns (at least 0), ahb.table_address[1]$_DFFE_PP_/QN
         to gaussian_table.u_macro/addr_in[1]; 50 of 20442 endpoints miss
    fail removal/shift/SS: -0.041385 ns (at least 0), core_rst_n to
         reset_sync.stage_one$_DFF_PN0_/RESETN; 2 of 2 endpoints miss

Both modes are now loaded from the clock tree on, each at both corners, and
the tree stage puts buffers at the ``fab_clk`` root until its mean latency
reaches the core tree's (12 BUFx4, 138.7 ps to 417.7 ps).

**Macro pins on leaf nets.** Hanging two SRAM clock pins on a leaf net after
the tree slowed that net's edge, which failed the clock slew limit at the
typical corner on 45 register pins::

    fail slew/func/TT: 140.31 ps (at most 60), g_bank[1].grid_bank.stage3_sum[43]$_DFF_P_/CLK;
         45 of 8966 pins over

Each bank macro now hangs on a copy of its leaf buffer that shares the leaf
buffer's input.

**Electrical limits.** Sign-off's extraction read 356 ps of slew on one net
(an INVx1 driving ten repeaters, limit 320 ps) where the router's saw none, and
84 ports reached logic without a buffer. Repairs on the routes keep 15% of the
slew limit and 10% of the capacitance limit in hand, and the tree stage buffers
every port first (148 inputs, 114 outputs).

Two items are not the layout's. The testbench's pending list holds a row for
``run/test=reset_core``, which now passes, so the row must go. The record
check has no ``runs/signoff.csv`` yet, because no run was recorded.

=============================  ===============
Figure                         First run
=============================  ===============
setup_slack_ns                 0.040
hold_slack_ns                  -0.230 (shift)
cell_area_um2                  7459.9
wire_length_um                 325,300
synth_cells                    37,285
Checks failed                  13 of 34
=============================  ===============

Power, IR drop, gate-level simulation, equivalence and the crossing check did
not run in this run, since none of them could read the netlist.
