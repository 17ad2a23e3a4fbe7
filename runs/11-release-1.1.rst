Release 1.1, the range guard as an ECO
======================================

Release 1.1 drops atoms whose footprint would leave the brick and reports
them in ``DROP_COUNT`` and ``IRQ.range``. It was made as a functional ECO on
the final 1.0 database, as the specification's section "Release 1.1"
describes, and signed off by its own configuration,
``signoff/acamar_cse_eco.toml``, with the locked limits of 1.0. Every figure
below comes from the build at commit e6d329e (``make eco-gds eco-views
THREADS=8`` after the 1.0 stages), from the whole sign-off run of the 1.1
configuration with ``--record`` on that build, and from ``make eco-checks
eco-reset-x eco-bench`` on the same files.

Endpoints
---------

``eco/endpoints.py`` compared the 1.0 and 1.1 netlists that the release's own
synthesis script gave (36,795 and 37,174 cells)::

    endpoints: registers_kept 9758
    endpoints: registers_changed 196
    endpoints: registers_added 51
    endpoints: gates_changed 15
    endpoints: ports_changed 18
    endpoints: endpoints 203
    endpoints: cells_to_copy 738
    endpoints: gates_renamed 3

The 203 endpoints are the D pins of 118 released and 51 new registers, 15
gate enables, 18 outputs and the enable in front of one new flag. Of the 196
released registers whose next state changed, 78 changed only through their
gate's enable, which the gate endpoints cover. The other 118 are the head
entry of the particle buffer (84), its count, the step count and tag, three
fields of the weight unit's issue and the AHB unit's ``irq_done`` and error
phase. The gate enables are the weight unit's 14 inferred gates and the
table's, and the outputs are ``ahb_hrdata[15:0]``, ``ahb_hresp`` and
``ahb_hreadyout``, as rows F and G of *Design review* predicted. The solver ran out of its two seconds on about
110 tensor and weight registers, whose arithmetic 1.1 synthesis restructured,
so their next state was judged equal on 4,096 random cycles alone and their
cones were left as released. The count of such registers changes from run to
run with the solver's timing, but the endpoints do not. Sign-off's
equivalence check later proved all of them.

Three faults of the first ECO layouts
-------------------------------------

The first whole check of the ECO netlist against the 1.1 netlist failed on
one clock gate::

    FAIL  equiv        5 of 6 items passed, 140 s
            fail registers: 1 of 9820 registers' next states differ from the synthesised netlist: ahb.clockgate$_22

1.1 synthesis numbered the AHB unit's gates anew, so ``ahb.clockgate$_22``
gated the address phase in 1.0 and five ``table_result`` bits in 1.1, and
equivalence pairs gates by name. The endpoint search now also compares the
enable of every released gate with the 1.1 gate of its registers, and a
released gate whose registers all sit behind a 1.1 gate of a free name takes
that name. Three AHB gates were renamed, and equivalence passed 6 of 6.

The first whole run then failed the clock slew at the typical corner::

    FAIL  clocks       14 of 16 items passed, 578 s
            fail slew/func/TT: 159.96 ps (at most 60), ctrl.done_drops[4]$_DFFE_PP_/CLK; 44 of 9811 pins over

The held drop count and ``DROP_COUNT`` had gone onto the output nets of the
released gates of the step count and ``ATOM_COUNT``, which drive their
registers without a buffer, so each gate drove twice its sinks. Each group of
new registers now has a copy of the released gate, on the same clock, enable
and test enable nets, as 1.1 synthesis gives it a gate of its own. Six gates
were copied. The same change took most of the hold misses away before
repair: on extracted wires, the worst hold went from -108.9 ps (62
endpoints, slow corner) to -39.6 ps (10 endpoints), and the repair added 706
hold buffers in the run before it.

The idle power check failed on two nets that the ECO had left without a
single pin, which the netlist still declared. The ECO stage now removes
such nets. A GDS merge of the 1.1 DEF with the 1.0 technology file had found
no LEF and drawn every cell as a dummy, which the layout checks caught; the
1.1 layout has its own technology file, and the merge stops on a dummy cell.

Two runs of the layout had been redone at another thread count by a make
target that depended on the layout, since each stage's stamp holds the count.
The own checks and the picture no longer depend on it, and every figure here
comes from a build at 8 threads.

The ECO stage
-------------

``eco/layout.tcl`` on ``build/flow/6_final.odb``::

    eco: 51 new registers
    eco: 738 cells copied
    eco: 203 endpoints on copied cones
    eco: 506 released cells removed after the endpoints
    eco: 3 clock gates renamed
    eco: 6 clock gates copied for new registers
    eco: chains with a fab part: 1 2
    eco: scan chains of 612, 613, 613, 613, 613, 613, 613, 613, 613, 613, 613, 613, 613, 613, 613, 613 flops
    eco: 551 released cells removed
    eco: 2 nets without pins removed

The new flops went into the chain links nearest to them, between two flops
of their own clock, the 17 fab flops into the fab parts of chains 1 and 2.
They sit together near their units, so 255 released flops changed chain
at the stripe boundaries to bring every chain to 612 or 613 flops. No cell
moved for it. The timing, first on extracted wires after the detailed route
of the touched nets, then after repair on extracted wires (ps):

=========  ============  ==========  ==========  ===========
Step       Setup, slow   Hold, slow  Hold, fast  Hold, shift
=========  ============  ==========  ==========  ===========
connected  +8.6          -19.3       -23.5       -23.5
routed     +23.2         +20.6       +5.3        +5.1
final      +23.1         +20.5       +5.3        +5.1
=========  ============  ==========  ==========  ===========

Sign-off
--------

The whole run of ``signoff/acamar_cse_eco.toml`` with ``--record`` on this
build passed every check, and its figures are now the record of
``acamar_cse_eco`` in ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 150 s
    PASS  slack        45 of 45 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 690 s
    PASS  bench        16 of 16 items passed, 768 s
    PASS  drc          3 of 3 items passed, 850 s
    PASS  coverage     3 of 3 items passed, 879 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1186 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=83.116 period_ns=1 setup_slack_ns=0.028445 hold_slack_ns=0.004973 ...
    SIGNOFF PASS acamar_cse_eco: 30 passed; not applicable: antenna, levels, faults, record

Against record 10 (release 1.0, sign-off's figures):

===========================  ===========  ===========
Figure                       1.0          1.1
===========================  ===========  ===========
Setup slack, slow (ps)       +28.0        +28.4
Hold slack, worst (ps)       +5.9         +5.0
Placed cells                 45,096       45,821
Utilization, routed          65.1%        65.6%
Clock slew, typical (ps)     40.4         49.1
Power, workload (mW)         83.0         83.1
Static IR drop, worst rail   0.71%        0.71%
Line coverage                100%         100%
Branch coverage              97.9%        97.9%
Mutants caught, all          29 of 30     29 of 30
Mutants caught, control      18 of 20     18 of 20
===========================  ===========  ===========

A second whole run of the same configuration with ``--release``, on the same
build and after the record was written, compared the record and passed::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS acamar_cse_eco: 31 passed; not applicable: antenna, levels, faults

Its report gives ``release: true``.

The surviving mutants are those of 1.0 (the event guard and the weight
unit's stall path), which *Verification plan* argues.

Goals
-----

The goals of the configuration bound the ECO's own figures. The plan asks
that no start cell move or change size, so both bounds are 0. The removed
cells are the 551 of the ECO's list and the three renamed gates, which the
frozen check counts as removed under their old names, so ``cells_removed``
must be exactly 554. The cells added are the 738 copied cells, 51 registers,
6 gates, 15 tie, input and enable cells, the three renamed gates under their
new names and the repair's buffers (465 hold buffers and one slew buffer),
1,279 in this run. The bounds were set from an earlier layout of this ECO,
which added 1,516 cells and rerouted 3,383 nets, at about 5% above those
(1,600 cells added and 3,550 nets rerouted). This layout rerouted 3,146 nets.

Own checks on the 1.1 layout
----------------------------

=====================  ==================================================
Check                  Result
=====================  ==================================================
SLVT share             4.7% (limit 28%)
Clock-gated flops      96.9%, 9,507 of 9,809 (limit 90%)
Utilization            65.6% routed, 54.0% at the floorplan
Port registers         farthest at +16.9 ps from the mean (limit 50 ps)
Idle power             3.4%, 0.872 of 25.301 mW (limit 15%)
Scan shift             16 chains, longest 613 flops, 1,258 shift cycles
Four-state reset run   BENCH PASS on the 1.1 RTL
=====================  ==================================================

``make eco-bench`` on the copy passed the twelve runs with the white-box
checks, the 120 late-synchronizer runs, the runs at 6 to 11 lanes and the
long run, in which ``DROP_COUNT`` saturated at 65535 after 65,537 drops, each
taking one cycle (1,250,673 cycles). ``range_mixed`` took 5,284 cycles at 12
lanes and spread atoms 18.000 cycles apart.

Clean-checkout run
------------------

``make signoff THREADS=8`` was then run from a clean clone of commit b6de6b4,
with ``build/`` empty, in 80 minutes, beside the landing checks of
``bash .ci/run`` in a second clone (22 minutes, ``13 passed, 0 failed``). It
built the 1.0 layout, which came out as in record 10 (routed slow setup
+23.0 ps, hold +4.2 ps before its ECO round), its views, its whole sign-off
with the release bars, the own checks, the four-state reset run and the
integration figures, and then release 1.1 in the same way::

    SIGNOFF PASS acamar_cse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS acamar_cse_eco: 30 passed; not applicable: lock, antenna, levels, faults

Both reports give ``release: true`` and nothing left unrun, with the figures
of record 10 and of the release run above (1.0: setup +28.0 ps, hold +5.9
ps; 1.1: setup +28.4 ps, hold +5.0 ps, record 23 of 23). The own checks on
both layouts passed with the figures of record 10 and of the table above,
both four-state runs ended in ``BENCH PASS``, and the committed views and
integration figures of both releases equal the rebuilt ones (the clone had no
changed file afterwards). The lock check was not applicable there, because a
clone outside the project's working folder has no locked limits beside it to
compare; the release run above, in the working folder, passed it.

What was not run
----------------

The 1.1 record was taken by a run of its own, since sign-off takes no record
in a release run, and the release run followed. Nothing in either
configuration is pending.
