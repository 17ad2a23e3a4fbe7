Release 2.0, sign-off runs
==========================

Release 2.0 is the grade of run record 16 with patch 40 of row Y (*Design
review*), built by ``make grade-gds grade-views THREADS=8`` at commit
206630c and signed off by ``signoff/acamar_cse_1200mhz.toml``; the release
is named by commit ab3b9ec, whose clean-checkout run below rebuilt the same
layout, views and figures. This record
gives that build, its whole sign-off run with the record, the stand-in for
coverage and mutants, the own checks, the four-state runs, the spare and
window checks, the project bench on the grade's RTL and the continuous
integration run.

Build
-----

Synthesis counted 37,892 cells, 9,973 of them flops (LVT 85.0%, RVT 5.6%,
SLVT 9.3%). ``make grade-endpoints`` on the placement (ideal clocks) found 55
failing endpoints, worst -34.2 ps, within the target of about -42 ps: 47 in
the lanes (worst -34.2 ps), 7 in the tensor unit (-16.6 ps) and one from the
weight unit to ``scan_out[5]`` (-28.6 ps). The layout flow's own timing:

=====================  ===============  ===============  ===============
Stage                  Setup, slow      Hold, slow       Hold, fast
=====================  ===============  ===============  ===============
Placement (ideal)      -40.5 ps
Clock tree             +6.6 ps          +12.7 ps         +5.0 ps
After repair           +22.1 ps         +15.5 ps         +7.0 ps
Routed                 +25.3 ps         +14.8 ps         +5.8 ps
Final                  +25.2 ps         +14.8 ps         +5.8 ps
=====================  ===============  ===============  ===============

The router left no marker. ``make grade-endpoints-final`` on the final layout
with its parasitics and propagated clocks found no failing endpoint. Worst
slack by unit: tensor +30.1 ps, lanes +25.4 ps, weight +35.2 ps, drain +34.7
ps, bank loop +32.0 ps (grid macro read data to ``stage3_sum``), particle
port +64.9 ps. Port paths, from the pin to the register:

=========================  ==========================  ============  ==========
From                       Worst endpoint              Delay         Slack
=========================  ==========================  ============  ==========
``grid_ready``             ``drain.shown[2]``          181.0 ps      +34.7 ps
``atom_valid``             ``atom_in.count[1]``        173.6 ps      +155.4 ps
``atom_data[70]``          ``atom_in.head[70]``        273.9 ps      +64.9 ps
``atom_step_end``          ``atom_in.head[96]``        173.6 ps      +159.4 ps
``core_rst_n`` (row V)     ``atom_ready``, bound 433   284.6 ps      +148.4 ps
``core_rst_n`` (row V)     ``grid_valid``, bound 333   225.9 ps      +107.1 ps
``core_rst_n`` (row V)     ``grid_first``, bound 333   220.8 ps      +112.2 ps
``core_rst_n`` (row V)     ``grid_last``, bound 333    226.7 ps      +106.3 ps
=========================  ==========================  ============  ==========

Whole run with the record
-------------------------

``signoff run signoff/acamar_cse_1200mhz.toml -j 8 --record`` on that build
took 19 minutes and ended::

    SIGNOFF OPEN acamar_cse_1200mhz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

The record wrote 21 figures of ``acamar_cse_1200mhz`` to
``runs/signoff.csv``. The frozen check passed ``ports``, ``pins``,
``pin_order`` and ``outline`` against the final 1.3 DEF, the rebuilt check
the four committed views, and the equivalence check every one of the 9,984
registers' next states against the synthesized netlist, the 66 spare flops
among them. The RTL check passed with 919 of 9,963 registers resting on
random cycles, as in the other releases. All four open checks fail on the
locked bench's ``ahb`` run alone::

    fail run/test=ahb,cases=cases: BENCH FAIL: fab_clk rises 0.053 ns after core_clk, 0.470 ns asked (test ahb, 36447.176 ns, core cycle 43737)

That run cannot pass at any core period below 0.94 ns (*Verification plan*,
section "Release 2.0"), and ``tb/pending`` lists it with coverage, mutants
and the two netlist runs that need it, so release 2.0 is not signed off with
the release bars.

=========================================  ======================
Figure (sign-off)                          2.0
=========================================  ======================
Setup, functional, slow                    +30.3 ps, in a lane
Hold, fast, both modes                     +4.8 ps, a scan link in bank 1
Reset paths to the forced outputs          +93.3 ps worst (``grid_last``)
Clock slew at registers, typical           41.9 ps
Port registers from the mean arrival       13.6 ps (core), 6.0 ps (fab)
Static IR drop, worst rail                 0.74% (VSS), 0.54% (VDD)
Power under the workload, typical          101.3 mW
Wire length                                300,570 um
Cells, buffers and ties aside              37,684
Timed endpoints                            45,419
=========================================  ======================

Coverage and mutants
--------------------

``signoff run signoff/acamar_cse_1200mhz_without_ahb.toml --only
design,coverage,mutants`` on the same RTL (``make grade-function`` runs it)
passed: 100% of lines and 98.0% of branches, 29 of 30 mutants and 18 of 20
in control logic caught. The survivors are the done event's guard (mutant
12), the core reset event's guard loaded with 3 (104) and the weight unit's
``p_base`` load (105), those of *Verification plan*, section "Surviving
mutants".

The spare wrapper is named in no coverage or mutant setting. A probe run of
the same configuration with a ``[[coverage.exclude]]`` entry for
``cse_spares`` failed coverage with ``fail exclude/cse_spares: this
exclusion matches 0 points`` (``0 of 524 points left out``): the wrapper is
kit cells alone, with no line, branch or named bit for coverage to count,
and the mutant draw placed none of its 52 mutants in it, so there is
nothing for a setting to name.

Own checks
----------

On the same build, in the grade's copy:

* ``make grade-checks``: SLVT 8.0% of cells, gated flops 98.0% (9,777 of
  9,973), utilization 68.4% (49,301 cells, 54.0% at the floorplan), port
  registers within 13.9 ps of the mean at the slow corner, idle power 3.0%
  of the workload's standard-cell power (0.968 of 31.975 mW at 1.2 GHz),
  scan shift of all 16 chains (longest 624 flops, 1,280 shift cycles), and
  the floorplan and scan check on the final DEF with its self-test, all
  passing. The core registers' insertion delay is 338.1 to 372.4 ps at the
  slow corner (mean 356.8 ps), and the macro clock pins 28.9 to 66.1 ps
  later than that mean.
* ``make grade-reset-x``: the four-state reset run on the grade's RTL and on
  its final netlist both end in ``BENCH PASS``.
* ``make grade-check-spares``: 594 spares listed and in place, 429 spare
  gates and 66 flops tied, no spare gate driving a net, each spare flop on a
  gated leaf with its output on one scan input; the self-test fails on the
  synthesized netlist, whose spare gates still drive their own nets.
* ``make grade-check-windows``: ``PASS  768 via windows open among 2168 M7
  obstructions``; its self-test fails on the 1.3 abstract (``FAIL  475 of
  768 via windows covered``) and on the 2.0 abstract with its first window
  covered (``FAIL  1 of 768 via windows covered``).
* ``make grade-check-abstract``: ``PASS abstract: size 151.686 x 108.27 um
  (same), 294 pins, 0 with other shapes, 0 in one release only`` against the
  1.3 abstract, and both timing models of the same 1,624 arcs, with other
  index points in 217 (slow) and 352 (fast) tables, since the layout is new.
  Its self-test moves ``grid_data[5]`` of a copy of the 2.0 abstract by 0.144
  um, and the check fails with ``1 with other shapes``.

Project bench on the grade's RTL
--------------------------------

``make grade-bench THREADS=4``: the eleven runs but ``ahb`` passed, and of
the 110 late runs 104 passed. The six that failed are ``reset_core`` at late
seeds 1, 3, 5, 6, 8 and 9, each on the bench's window for the done event::

    BENCH FAIL: 2 of 40 resets after the last grid word went wrong, first core reset in cycle 7 after the last grid word of step 6: IRQ.done clear, the done event must be kept

The bench requires the event kept from cycle 7 with late synchronizers, a
figure of the 1 GHz part; *Integration notes of release 2.0*, section
"Windows in core cycles", gives the grade's window. Before patch 40, eight of
the ten late ``reset_core`` runs failed the table master check instead (row
Y), and the 1.3 RTL at 833 ps failed it in the four late runs tried.
These six runs stay failing in ``make grade-bench`` and are listed.

Continuous integration
----------------------

``bash .ci/run`` in a clean clone of 78f1985 with an empty ``HOME`` ended
``15 passed, 0 failed`` in 617 s. The grade's function checks took 272 s,
the 1.0 project bench with its late runs 99 s, the grade's early sign-off
131 s, and its synthesis and placement 9 and 17 s. The first clean-clone run,
of f4feb7c, failed the grade's floorplan self-test, whose moved-pin case did
not find a pin that the floorplan had copied from the 1.3 abstract (the DEF
writes such a pin ``FIXED``); commit 78f1985 mends the self-test. A last
clean-clone run, of 2fbe4f7, which adds the abstract check to the grade's
floorplan step, ended ``15 passed, 0 failed`` in 655 s.

Clean-checkout run
------------------

``make signoff THREADS=8`` from a clean clone of ab3b9ec, with an empty
``HOME`` and ``build`` a link to an empty cache folder, ended with exit
status 0 in 5,441 s (91 minutes) and left every committed file as it was,
the views of all five releases and the integration figures among them. Its
whole runs ended::

    SIGNOFF PASS acamar_cse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acamar_cse_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_spares (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_metal (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_1200mhz (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

with the record compared for all five (the grade's 27 are the 26 of the
recording run and the record). 1.0 and 1.1 ran with the release bars. The
grade's figures equal those of the recording run above. The stand-in for
coverage and mutants passed 3 checks, and the own checks, both four-state
runs, the spare checks, the floorplan and scan checks, the equivalence
stand-ins of 1.2 and 1.3 with the self-test, the view comparisons, the
grade's spare, window and abstract checks with their self-tests, its port
tables, the long bench run, the early sign-off of 1.0 and the ``cse_bank``
survivor check all passed. An earlier clean run, of 78f1985, stopped after
the views, where the grade's whole sign-off target ran two makes of the
grade's copy side by side under ``make -j 5``; ab3b9ec mends that. ``make
grade-bench`` is not part of ``make signoff``.
