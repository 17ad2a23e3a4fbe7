Trial netlist and first placements
==================================

The first synthesis of the whole RTL at 12 lanes, at the slow corner with LVT,
RVT and SLVT cells and a 5% margin on paths between registers, gave 37,294
cells, 8,962 of them flops, with 1,330 clock gates and 10.7% SLVT cells. The
count by unit was:

===========================  ========
Unit                         Cells
===========================  ========
12 lanes                     14,028
8 banks                      8,086
tensor unit                  6,778
weight unit                  2,639
route                        2,592
drain                        1,352
input buffer                 519
AHB slave, step controller,  632
crossings
top-level logic              597
table wrapper, reset sync    42
clock gate wrappers          29
===========================  ========

The plan expects about 50,000 placed cells. Twelve lanes is the top of the
accepted range, so ``LANES`` stays at 12. The placed design of this netlist had
43,795 instances with taps and buffers, 12% under the plan, and the routed
design of the second whole sign-off run 45,673 placed cells, 9% under it. The
difference comes from the datapath, whose multipliers synthesis builds in
radix 4 with adder cells, and which the plan counted at about 7,500 um2 against
5,942 um2 here. No function was padded or cut to reach the figure.

First placement
---------------

The floorplan was frozen from this netlist (see *Floorplan and power grid*).
Placement at the slow corner with ideal clocks missed ``core_clk`` by 18.7 ps
in the bank adders::

    timing: core_clk wns -18.7 ps tns -28.9 ps failing 6
    g_bank[0].grid_bank.stage3_sum[23]  -18.7
    g_bank[7].grid_bank.stage3_sum[30]   -5.6

One select register drove the 64 AND-OR gates in front of the adders through
two buffer levels, about 170 ps before the adder started. Each select is now
held in four copies, one for each 16 bits.

Raising the margin in synthesis to 10%, to leave room for the clock tree, then
showed a path that the first run had hidden::

    timing: core_clk wns -44.4 ps tns -910.8 ps failing 68
    tensor.window_half -> g_lane[7].multiply.middle_high[23]  -44.4

The lanes' multipliers started from a half select in the tensor unit and a
broadcast to six lanes each (254 ps before the first partial product). The z
weights now sit in the issue window with the rows, and each lane registers its
operands before its two multiply stages.

=====================================  ==========  ========  =========  =======
Netlist                                WNS (ps)    TNS (ps)  Failing    Cells
=====================================  ==========  ========  =========  =======
first, 5% margin                       -18.7       -28.9     6          37,294
10% margin                             -44.4       -910.8    68         37,871
window copy of z weights               -44.7       -768.8    40         36,405
lane operand registers                 -9.1        -28.5     4          36,754
=====================================  ==========  ========  =========  =======

The last netlist's four misses sit inside one lane's first multiply stage
and were left to repair after the clock tree, which met them (record 02 and
later). The placement runs were made in scratch folders with ``make synth
place`` at 4 threads, and their figures are the placement stage's own report
with ideal clocks.
