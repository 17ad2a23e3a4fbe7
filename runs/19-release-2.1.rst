19: Release 2.1, the repairs of the core reset, the discard and the table port
==============================================================================

Release 2.1 is the layout of the 1.2 GHz grade with three more RTL patches,
laid out once at 833 ps and signed off at 1.2 GHz and at 1.0 GHz, so that
both grades take the repairs. The runs below were made on the build of the
working tree of commit c554c0a with eight threads.

Causes and repairs
------------------

* An enable written before a core reset enabled the core after it (row AA
  of *Design review*). The fab side changed the level that it sends whenever
  the core's idle answer matched it, and the held low level survived the
  reset, so after the clear the core saw low, then the high level that
  software had written before the reset. Patch 60: the fab side holds enable
  low at the core from the edge that sets ``IRQ.core_reset`` with
  ``CTRL.enable`` 1 until software writes ``CTRL.enable`` 0, and the core
  counts a low level only once the reset event's handshake has ended.
* A discard left the atoms spread before it in the banks (row AB, and the
  variant of case S). Patch 70: when the core takes a discard request and
  the banks hold atoms spread since the last drain or clear, it clears them
  (``STATUS.clearing``, 128 core cycles) before it takes and drops
  transfers.
* The table macro's request pins were driven from registers that the core
  reset clears asynchronously (row AC), so a reset could cut a write at the
  pins. Patch 80: those registers take no asynchronous reset, so a write
  that a core reset meets lands whole at its own address or not at all.
  Bench patch 75 lets ``reset_table`` accept a write that lands on the
  reset's first core edge, which the repair allows.
* Row AD (a write that took ERROR landing after a four-cycle core reset, in
  1.0 to 1.3) is mended by patch 40 of 2.0, which 2.1 carries to the
  1.0 GHz part by its sign-off at 1.0 GHz.

Bench patches 78, 80 and 90 add ``+then=NAME`` (a second run after the
first, from both resets) and the runs ``reset_enable`` and
``discard_partial``, which sign-off's bench runs after ``reset_core`` and
``cut_step``, so its run count stays at 12.

Before and after
----------------

``make grade-before`` (run log excerpt):

::

    before 2.0: reset_enable fails:     BENCH FAIL: enable pulse after 8 atoms, core reset 4 cycles later for 4 cycles: atom_ready high 146 core cycles after the core reset, with no CTRL write since, ...
    before 2.0: discard_partial fails:     BENCH FAIL: discard after 8 atoms of the step: STATUS.clearing never read 1 in the 600 core cycles after the discard was written, ...
    before 1.3: reset_enable fails: (the same line)
    before 1.3: discard_partial fails: (the same line)
    before 1.3: reset_table fails:     BENCH FAIL: table master check: host access while the core is not idle (enabled 0, engine empty 0) (test reset_table, 5889.510 ns, core cycle 5889)
    fail reset/core_rst_n: core_rst_n reaches gaussian_table.u_macro.addr_in[0], which is no flip-flop, ... and 5 more
    PASS before: every run of the repairs fails on 2.0 and 1.3, and the crossing check on 2.0

On the repaired RTL, ``make grade-bench`` (833 ps) and ``make
grade-bench-1000mhz`` (1 ns) each passed 13 of 13 runs and all 130 late
runs, ``make grade-bench-long`` passed, and ``make grade-bench-compare``
compared 132 logs of the 1.3 bench and the patched bench at 1 ns, all the
same (its self-test fails on one changed outcome, as it must).

Sign-off configurations
-----------------------

The reset entry of every configuration's crossing list now names registers
alone (the table's ``host_done`` and the banks' stage registers), so the
crossing check holds the macros' pins. A scratch run of ``--only
crossings`` on the 1.3 layout failed at the table macro's ``addr_in``,
``ce_in`` and ``we_in`` (8 items), and ``make grade-before`` fails it on the
placed 2.0 netlist; on 2.1 it passes. Both grade configurations take the
DEF as a variable and compare the frozen items with
``views/release-1.3/acamar_cse_frozen.def``, written by ``make
grade-frozen-reference`` from the final 1.3 DEF; the frozen check passed on
2.1 and failed on a copy with one pin moved by 0.144 um.

Layout
------

The layout ran from synthesis through the ECO round with the grade's flow
unchanged. Global route left 10 gcell edges over by one track, which the
detailed route cleared with 0 markers. The router's final timing at 833 ps:
setup +22.5 ps at the slow corner, hold +4.6 ps at the fast corner. The
port path table on the final layout (``make grade-endpoints-final``): 0
failing endpoints, ``grid_ready`` to ``drain.done`` 196.8 ps from the pin
with +32.2 ps slack, ``core_rst_n`` to ``atom_ready`` 277.8 ps and to the
grid outputs at most 212.6 ps.

Sign-off
--------

Both whole runs with the record, side by side:

::

    SIGNOFF PASS acamar_cse_1200mhz: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=101.46 period_ns=0.833 setup_slack_ns=0.028109 hold_slack_ns=0.004185 timed_endpoints=45436
    SIGNOFF PASS acamar_cse_1000mhz: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=84.785 period_ns=1 setup_slack_ns=0.19511 hold_slack_ns=0.004185 timed_endpoints=45436

Worst setup in both is ``tensor.y3_wy[1]`` to ``tensor.t1_low[21]``, worst
hold a scan link in bank 2 at the fast corner. Equivalence proved 9,989 of
9,989 registers, mutants caught 29 of 30 and 18 of 20, coverage 100% of
lines and 98.1% of branches, IR drop 0.90% (1.2 GHz) and 0.75% (1.0 GHz) on
the worst rail. The own checks on the same layout: SLVT 8.2%, gated flops
98.0%, utilization 68.2%, port registers within 13.0 ps of the mean, idle
power 3.2% at 833 ps and 3.3% at 1 ns, 16 scan chains of at most 624 flops
shift, both four-state reset runs pass at both periods, spare and window
checks pass, and the abstract keeps the 1.3 outline and pins.

What was not run
----------------

No clean-checkout ``make signoff`` of 2.1 ran in this record; the runs above
are on the working tree's build. Releases 1.0 to 2.0 were not rebuilt, and
at this commit their configurations fail the narrowed crossing check.

Continuous integration
----------------------

``bash .ci/run`` in a clean clone of c554c0a with an empty ``HOME`` ended
``15 passed, 0 failed`` in 592 s.
