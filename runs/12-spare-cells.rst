Release 1.2, spare cells on the 1.1 layout
==========================================

Release 1.2 adds groups of spare cells to the base layers of release 1.1, so
that a later fix can be made in metal alone. The spare stage
(``spares/layout.tcl``, ``make spares-layout``) runs on the final 1.1
database, and the 1.0 finishing script then fills the rows and writes the
final files. Every figure below comes from the build at commit 5b2d446
(``make spares-gds spares-views THREADS=8`` after the 1.0 and 1.1 stages),
from the whole sign-off run of ``signoff/acamar_cse_spares.toml`` with
``--record`` on that build, and from ``make spares-checks spares-reset-x
spares-check-spares spares-equiv`` on the same files.

Groups
------

The grid has 7 by 5 points, 21.05 um by 20.79 um apart. Nine points get no
group, five inside a macro's halo and four inside a channel fence::

    spares: point 2 1 at 54.79 33.34 um has none, in a macro's halo
    spares: point 3 1 at 75.84 33.34 um has none, in the fence bank_channel_0
    spares: point 0 3 at 12.69 74.92 um has none, in a macro's halo
    spares: a cell at 3.27 75.19 um is 22.6 um from every group, a group goes to 3.27 75.19 um
    spares: 33 groups (1 for gaps), 32 spare flops
    spares: 494 spare cells created
    spares: 1080 gated leaves of flops only

That gives 26 grid groups, four channel groups, the AHB and ``cse_ctrl``
groups and one gap group just above the table macro, where the grid point
fell inside the macro's halo. The legalizer moved only the spares, and no
group spread more than 12 um from its point. Every start cell lies within
16.3 um of a group's centre:

==================================  =======
Distance to the nearest group        um
==================================  =======
Median                               8.2
90% of start cells within            12.2
99% of start cells within            14.6
Worst                                16.3
==================================  =======

The distances are straight lines between cell centres, over the 45,821 start
cells without the taps and macros.

Spare flops and scan
--------------------

Each of the 32 spare flops hangs on the leaf of the nearest clock gate of its
domain that has no other spare, between 0.5 and 7.0 um from the gate (median
2.3 um). The AHB group's flop is on ``fab_clk``, on
``eco_ahb.clockgate$_7``, and went into chain 2 between two fab flops, 48
places ahead of the chain's lockup latch. Each chain took two spares, so the
chains hold 614 and 615 flops, two more than before in each, and no released
flop changed chain::

    spares: spare_0_0_flop1 into chain 2 after ahb.drop_count\[5\]$_SDFFE_PP0P_, 2.9 um more scan wire
    spares: spare_4_2_flop0 into chain 7 after route.high\[22\]$_DFFE_PP_, 87.9 um more scan wire
    spares: scan chains of 614, 615, 615, 615, 615, 615, 615, 615, 615, 615, 615, 615, 615, 615, 615, 615 flops

The spares added 628 um of scan wire in all, 13.8 um at the median. The
longest links are those of chains whose stripe has no group near it, up to
88 um. Shift timing has more than 4.5 ns of setup slack, so the length
costs nothing there.

Timing
------

The touched nets (160 in all: the 33 tie nets, the 32 clock leaves, the scan
enable nets of the flops and the scan links before and after each flop) were
routed in detail, then repaired on extracted wires. The timing on extracted wires after that detailed route,
after repair, and after fill (ps), against the final 1.1 layout:

=============  ============  ==========  ==========  ==========================
Step           Setup, slow   Hold, slow  Hold, fast  Hold, shift (slow, fast)
=============  ============  ==========  ==========  ==========================
1.1 final      +23.1         +20.5       +5.3        +8.1, +5.1
connected      +23.3         -6.1        -10.7       -6.1, -10.7
routed         +23.3         +17.7       +4.8        +12.6, +4.8
final          +23.2         +17.7       +4.9        +8.6, +4.9
=============  ============  ==========  ==========  ==========================

The hold misses after the first route were seven scan links of the spare
flops, whose new leaves take the clock at a different time from the flops
around them, and repair added 33 hold buffers on them. No untouched net had a
hold miss, so none was given to repair. Sign-off read the worst hold of 1.2
at +3.3 ps at the fast corner, on such a link
(``spare_3_1_flop0/QN`` to ``g_bank[0].grid_bank.stage4_sum[36]$_DFFE_PP_/SI``),
against +5.0 ps for 1.1. The clock slew at the typical corner is 49.1 ps
(limit 60 ps) at ``ctrl.drop_count[14]$_DFFE_PP_/CLK``, as in 1.1, so the
extra sink on 32 leaves raised no leaf above the worst one.

Sign-off
--------

The whole run with ``--record`` passed every check but one::

    PASS  frozen       7 of 7 items passed, 252 s
    PASS  slack        45 of 45 items passed, 311 s
    OPEN  equiv        5 of 6 items passed, 421 s
            error registers: 28 of 9854 registers' next states are undecided: spare_0_0_flop0, spare_0_1_flop0, spare_0_2_flop0, spare_0_4_flop0, spare_1_0_flop0 and 23 more [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 1016 s
    PASS  clocks       16 of 16 items passed, 1061 s
    PASS  gatesim      24 of 24 items passed, 1888 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=83.155 period_ns=1 setup_slack_ns=0.028495 hold_slack_ns=0.003305 ...
    SIGNOFF OPEN acamar_cse_spares (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

The frozen check counted 527 cells added (494 spares and 33 hold buffers),
none moved, resized or removed, and 263 nets rerouted. The goals bound the
cells added at 555 and the nets rerouted at 280, about 5% above these
figures, and hold the other three at 0.

The register check of the equivalence leaves 28 of the 32 spare flops
undecided. They have no counterpart in the 1.1 netlist, and the check has no
setting for registers added in layout, while its help says that spares need
no entry. The rest of the check passed: 103 of 103 outputs, the clocks and
resets of 9,809 of 9,809 registers and 1,205 macro inputs proved equal to
the 1.1 netlist. ``tb/pending`` holds the item as a tool row, and two own
checks stand in:

* ``make spares-equiv`` proves the 1.2 netlist equal to the 1.1 RTL with the
  equivalence checker that CI runs on the placed netlist, with ``scan_en``
  held at 0 and registers free, in 30 seconds::

      Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...

* ``make spares-check-spares`` checks in the 1.2 netlist that every spare
  gate has all its inputs on its group's tie cell and drives nothing, and
  that every spare flop has D on the tie cell, a gated clock leaf, its scan
  enable from ``scan_en`` and its output on one scan input alone, through
  hold buffers. With ``scan_en`` at 0 no spare can reach an output or a
  register's next state. It fails on a small netlist whose spare flop also
  feeds logic and whose spare gate takes a functional net.

The sign-off's own RTL check passed, with 945 of 30,776 compare points on
random cycles as in 1.1 (the lane multipliers).

What broke on the way
---------------------

* The first stitching took the cheapest link of any chain with room, one
  spare at a time. The chains whose stripes hold no group filled last, from
  far away, and the last three spares added 124 to 274 um of scan wire each.
  The spares are now matched to chain places for the least wire in all, and
  the longest link is 88 um.
* The first grid left a start cell 33.2 um from every group (measured along
  the axes), above the table macro, where the grid point fell inside the
  macro's halo. The stage now adds a gap group wherever a start cell is more
  than 20 um in a straight line from every group.
* The frozen clock-tree check failed on the 32 new sinks, which the
  configuration now lists under ``except`` with the reason.
* The first whole run's RTL check stopped on a missing file, because a make
  call in the same folder rebuilt the 1.1 copy of the sources under it. A
  make target that refreshes the copy must not run beside a sign-off run of
  1.1 or 1.2, and ``make signoff`` orders them so.

Own checks on the 1.2 layout
----------------------------

``make spares-checks spares-reset-x spares-check-spares`` ran in the 1.1 copy
of the sources on the final 1.2 files:

==========================  ==================================================
Check                       Result
==========================  ==================================================
SLVT share                  4.6% (limit 28%)
Clock-gated flops           96.9%, 9,539 of 9,841 (limit 90%)
Utilization                 66.0% routed, 54.0% at the floorplan
Port registers              farthest at +16.8 ps from the mean (limit 50 ps)
Idle power                  3.4%, 0.872 of 25.342 mW (limit 15%)
Scan shift                  16 chains, longest 615 flops, 1,262 shift cycles
Floorplan and scan          passed on the final DEF: 15 spare cells in each
                            channel's fence group, 9,839 scan flops on the
                            chains, fab flops ahead of every lockup latch
Four-state reset runs       ``BENCH PASS`` on the 1.1 RTL and on the 1.2
                            netlist
Spare cells                 494 listed and found, every input tied, no
                            spare gate loaded, 32 flops on gated leaves with
                            one scan input each
==========================  ==================================================

The spare flops count among the gated flops, since each hangs on a gated
leaf, and the idle power is that of 1.1 to the microwatt, since no spare clock
toggles while its gate is shut. ``make spares-compare-views`` found the 1.2
abstract's 294 pins and outline equal to those of 1.1, and the timing models
with the same 1,624 tables, whose values moved by at most 4.2 ps at the slow
corner and 1.8 ps at the fast one.
