Signed-off layout
=================

The third and fourth whole runs read one layout, built by ``make gds`` at 8
threads from the files of commit 72e7ecb, with the inferred clock gates' test
enable on ``scan_en``. The scripts of commit 964d0f5, which only moved the
scene set-up into ``flow/scenes.tcl``, rebuilt it in a scratch folder at 4
threads to the same final DEF (SHA-256 ``8960ca7f...``).

Third run
---------

The configuration of commit 72e7ecb declared the scan that the layout inserts
(``[[inserted]]``, holding ``scan_en`` at 0), the two lockup latches, the
four constant ``ahb_hrdata`` bits and the 18 unread input bits, and listed the
assertion of the core reset into the control registers and gate enables as a
crossing of its own, with its reason. Every check passed but the figure
record, which had no recorded run to compare with::

    PASS  structure    7 of 7 items passed, 80 s
    PASS  crossings    9 of 9 items passed, 492 s
    PASS  rtl          7 of 7 items passed, 1349 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL acamar_cse (not signed off): 28 passed; failed: record

Fourth run
----------

The same layout, run with ``--record`` at commit 3359726, which wrote
``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 332 s
    PASS  clocks       16 of 16 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1776 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acamar_cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Fifth run
---------

``make signoff`` at commit f286f00, in the project's build folder: the layout
stages were up to date, so only the GDS was streamed again. It then ran the
whole sign-off, the own checks, the four-state reset run and the hand-off
views, in 30 minutes at 8 threads. The figures equal the fourth run's, and
the record now compares them::

    PASS  coverage     3 of 3 items passed, 683 s
    PASS  bench        15 of 15 items passed, 852 s
    PASS  gatesim      22 of 22 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1504 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS acamar_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 16 chains, longest 609 flops, 1250 shift cycles
    BENCH PASS

The items that decide the targets::

    drop/VDD  pass 0.45643 % (at most 2), 3.19 mV at gaussian_table.u_macro (9.475, 70.08)
    drop/VSS  pass 0.71629 % (at most 2), 5.01 mV at clkbuf_leaf_24_core_clk (64.395, 51.84)
    port_skew/func/SS/core_clk pass 0.012286 ns (at most 0.05); 0 of 289 port registers over
    slew/func/TT pass 38.845 ps (at most 60); 0 of 9745 pins over
    routing top_layer pass 0 nets above M7
    lvs opens pass 0 of 49583 nets open
    coverage lines pass 100 % (at least 90), 751 of 751 covered
    coverage branches pass 97.701 % (at least 90), 340 of 348 covered
    mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The sign-off notes bound these figures. The two SRAM types have typical
views only, so paths through them and the power and drop figures are
estimates. The DRC deck ran on 36 of the die's 176 windows, and 15,815
markers in 14 rules that stock blocks also break were not judged. ASAP7 has
no LVS deck, so the GDS's metal was traced to the cells' pins and no device
was extracted. 919 of 30,545 compare points of the RTL check (in the lane
multipliers) rest on 20,000 random cycles. Two control mutants survive
(``cse_weight.sv:301``, a stall path that 12 lanes never take, and
``cse_cdc.sv:161``, a read-data hold that no idle read can tell apart).

The own checks on the same layout (``make checks``, 4 threads) count the
routed design's cells as follows::

    utilization:   cells     45842      7616.5 um2
    utilization:   taps       2868        83.6 um2
    utilization:   macros        9      2334.9 um2

Their figures against the limits are these:

==========================================  ===================  ==========
Check                                       Figure               Limit
==========================================  ===================  ==========
SLVT share of cells                         5.0%                 28%
Flops behind a clock gate                   97.0% (9,454/9,743)  90%
Utilization of the placed design            65.5%                54% start
Register clock arrival, slow corner         321 to 361 ps        
Port registers from the mean arrival        +11.7 ps             50 ps
Idle standard-cell power, typical corner    3.2% (0.829 mW)      15%
Scan shift at 100 MHz                       16 chains, 608/609   all pass
==========================================  ===================  ==========

The idle figure comes from ``+test=idle`` (2,024.5 to 5,024.5 ns) and the
sustained one from ``+test=workload`` (1,827 to 7,524 ns, 25.689 mW of
standard cells), both on the final netlist with its SPEF at the typical
corner, without the macros' power.

The final netlist holds all 96 bank select flops, the three selects in four
copies for each of the eight banks, so synthesis kept the copies apart.
