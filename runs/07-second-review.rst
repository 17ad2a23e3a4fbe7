Second review changes, signed off
=================================

The second review of the plan changed the RTL in three places: the footprint
start no longer subtracts ``ORIGIN``, the new output ``grid_first`` marks word
0 of each brick, and ``CTRL.discard`` drops the rest of a step that a core
reset cut short. ``make gds`` at 8 threads rebuilt every stage from synthesis
on from the files of commit d2cc2cf, with no change to the flow scripts other than the new pin in the east
group. The whole flow took about six minutes.

Layout
------

The netlist grew by 9 cells. The core no longer latches the 24 origin bits,
and the discard synchronizer, the enable flop and ``grid_first`` came in. The
router's figures after each stage:

=============  ============  ==========  ==========  ==========  ==========
Stage          Setup, slow   Hold, slow  Hold, fast  Shift hold  Area (um2)
=============  ============  ==========  ==========  ==========  ==========
placement      0.0           (ideal)                             9408
clock tree     +0.9          +12.3       +5.8        +5.8        9869
global route   +10.3         +1.7        +1.2        +1.2
routed         +20.2         +15.7       +7.2        +4.7        9988
final          +20.0         +15.7       +7.3        +6.0        9988
=============  ============  ==========  ==========  ==========  ==========

The final stage reported 0 antenna violations and 0 router markers.

Sign-off
--------

A first run on the new layout with ``--only`` for the layout checks passed
them all in 18 minutes. The whole run at commit 59e4113 with ``--record``
then wrote the new figures to ``runs/signoff.csv``, so the record was not
compared::

    PASS  bench        16 of 16 items passed, 672 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  gatesim      24 of 24 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1546 s
    PASS  power        4 of 4 items passed, 1579 s
    SIGNOFF PASS acamar_cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that decide the targets::

    setup/func/SS  pass 0.016658 ns (at least 0), scan_in[2] to ahb.table_write_data[1]$_DFFE_PP_/SI
    hold/func/FF   pass 0.006916 ns (at least 0), tensor.a_value[10]$_DFFE_PP_/QN to tensor.a1_low[15]$_DFFE_PP_/SI
    drop/VDD       pass 0.52129 % (at most 2), 3.65 mV at macro_clock_buffer_7 (105.651, 93.15)
    drop/VSS       pass 0.716 % (at most 2), 5.01 mV at macro_clock_buffer_5 (64.503, 92.88)
    port_skew/func/SS/core_clk pass 0.017261 ns (at most 0.05); 0 of 290 port registers over
    slew/func/TT   pass 38.785 ps (at most 60); 0 of 9741 pins over
    coverage lines pass 100 % (at least 90), 760 of 760 covered
    coverage branches pass 97.708 % (at least 90), 341 of 349 covered
    mutants all    pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The worst path between ``core_clk`` registers has +25.6 ps, in the lane
multipliers. The worst setup path is again a scan input into a scan pin of an
AHB register.

Three control mutants survive. Two are those of record 06, drawn again at
their new lines: the weight unit's stall path, which 12 lanes never take, and
the table's read-data hold register, which no idle read can tell apart. The
third holds ``grid_last`` and ``grid_first`` high after their word has left
while no new word is loaded, which changes them only while ``grid_valid`` is
low, where the interface leaves them undefined. No test can tell it apart
without requiring more than the interface promises, so it is listed, not
tested.

``make signoff`` at commit e4f029d then ran in the project's build folder.
The layout stages were up to date, so it ran the whole sign-off, the own
checks, the four-state reset run and the hand-off views, in 26 minutes at 8
threads. The figures equal those of the recorded run, and the record now
compares them::

    PASS  bench        16 of 16 items passed, 1018 s
    PASS  gatesim      24 of 24 items passed, 1252 s
    PASS  mutants      2 of 2 items passed, 1378 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS acamar_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 16 chains, longest 609 flops, 1250 shift cycles
    BENCH PASS

Own checks
----------

``make checks`` at 4 threads on the same layout:

==========================================  ===================  ==========
Check                                       Figure               Limit
==========================================  ===================  ==========
SLVT share of cells                         3.8%                 28%
Flops behind a clock gate                   98.0% (9,542/9,738)  90%
Utilization of the placed design            65.2%                54% start
Register clock arrival, slow corner         357 to 396 ps
Port registers from the mean arrival        -18.2 ps             50 ps
Idle standard-cell power, typical corner    2.6% (0.684 mW)      15%
Scan shift at 100 MHz                       16 chains, 608/609   all pass
==========================================  ===================  ==========

The routed design has 45,234 standard cells (7,569.8 um2), 2,868 taps and
the nine macros. The workload's standard-cell power is 25.815 mW at the
typical corner.

Bench
-----

``make bench`` passes all 12 runs in 2.1 s, ``make bench-lanes`` passes them
at 6 and 9 lanes (36 and 24 cycles an atom), ``make reset-x`` passes, and
``make bench-long`` shows ``ATOM_COUNT`` saturating after 65,537 atoms.

Each new check was seen to fail once. The RTL from before the origin change
fails the overlap run (``ORIGIN`` 05e30f) and passes the workload run, whose
origin is a multiple of the brick size. A route that carries the high half's
product in a masked low half fails the new overlap case at word 336 and
passes the old one. Forced signals in the testbench made the grid-first
framing, the cut-step, the enable-pulse and the long-reset checks fail with
their own messages, and the forcing was then removed.
