Release 1.3, sign-off runs
==========================

Release 1.3 is the metal fix of run record 14 on the 1.2 layout, signed off
by ``signoff/acamar_cse_metal.toml``. This record gives its whole sign-off
run with the record, the own checks and stand-ins on its layout, and the
clean-checkout run of all four releases.

Whole run with the record
-------------------------

``signoff run signoff/acamar_cse_metal.toml -j 6 --record`` on the build of
run record 14 took 40 minutes and ended::

    OPEN  equiv        5 of 6 items passed, 1279 s
    SIGNOFF OPEN acamar_cse_metal (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

The record wrote 21 figures of ``acamar_cse_metal`` to ``runs/signoff.csv``.
The frozen check passed all 13 items against the final 1.2 DEF, with
``base_layers`` and the layers V6 to M9 held and ``spare_0_0_flop1`` the one
change of the clock tree, and the goals read 0 cells added, removed, moved
and resized and 21 nets rerouted. The open item is the register check of
the equivalence against the resynthesized 1.3 RTL::

    error registers: 27 of 9852 registers' next states are undecided: spare_0_0_flop0, spare_0_1_flop0, spare_0_2_flop0, spare_0_4_flop0, spare_1_0_flop0 and 22 more

The 27 are spare flops that 1.3 keeps. The check proves the other four
(``spare_2_2_flop0``, ``spare_3_2_flop0``, ``spare_4_2_flop0`` and
``spare_5_2_flop0``) and ``spare_0_0_flop1`` against the RTL's
``ahb.range_irq_enable``. The same check on 1.2 proves ``spare_3_4_flop0``
in place of ``spare_2_2_flop0``, and the RTL check of 1.2 proves both. A
four-state run of the 1.2 netlist from unknown, with both resets held, loads
the tied-low D of ``spare_0_0_flop1`` alone, whose clock gate is the only
spare gate with the fab reset in its enable, and leaves the others at their
power-up value, since the route gates of the proved ones stay shut through
such a reset. The split therefore follows the start state that the check
takes and not the design, and ``tb/pending`` holds a tool row for each
release. The RTL check against the 1.3 RTL passed, with 946 of 30,778
compare points resting on random cycles, as in the other releases.

=========================================  ================  ================
Figure (sign-off)                          1.2               1.3
=========================================  ================  ================
Setup, functional, slow                    +28.5 ps          +28.5 ps
Hold, fast, both modes                     +3.3 ps           +3.3 ps
Clock slew at registers, typical           49.1 ps           49.1 ps
Port registers from the mean arrival       16.8 ps           18.1 ps
Static IR drop, worst rail                 0.71%             0.71%
Power under the workload, typical          83.2 mW           83.2 mW
Wire length                                308,311 um        308,386 um
Placed cells                               46,348            46,348
Coverage, lines and branches               100%, 97.9%       100%, 97.9%
Mutants, all and control                   29/30, 18/20      29/30, 18/20
=========================================  ================  ================

Own checks and stand-ins
------------------------

On the same build, in the 1.3 copy:

* ``make metal-checks``: SLVT 4.6%, gated flops 96.9%, utilization 66.0%,
  port registers within 16.8 ps of the mean at the slow corner
  (``spare_0_0_flop1`` is one now, +5.3 ps at the fast corner), idle power
  3.4% (0.874 of 25.343 mW), scan shift of all 16 chains (longest 615 flops),
  and the floorplan and scan check on the final DEF, all passing.
* ``make metal-reset-x``: the four-state reset run on the 1.3 RTL and on the
  1.3 netlist both end in ``BENCH PASS``.
* ``make metal-check-spares``: 8 used spares connected as the list gives,
  422 spare gates and 31 flops tied, no spare gate driving a net, every
  spare flop left on one scan input.
* ``make metal-equiv``: ``Verdict: EQUIVALENT (exit 0)`` for the 1.3 netlist
  against the 1.3 RTL with ``scan_en`` at 0. The checker found no proof on
  the netlist as written (``INCONCLUSIVE (exit 2)``, no relation between the
  registers found), with the register hints of either the 1.1 or the 1.3
  synthesis, because it pairs registers by name. On a copy of the netlist in
  which ``spare_0_0_flop1`` bears the name of the register that it holds,
  with the hints of the 1.3 synthesis, it proved the netlist in under a
  minute, and ``make metal-equiv`` now does that.
* ``make metal-equiv-selftest``: the 1.2 netlist, with the same name given,
  against the 1.3 RTL ends ``NOT-EQUIVALENT (exit 1)``.
* ``make metal-compare-views``: same size, 294 pins in the same shapes and
  1,065 M7 obstruction rectangles equal, the timing models of the same arcs,
  ``ahb_hrdata[3]`` up to 124.7 ps later at the slow corner and 25.0 ps at
  the fast one, the other read data bits up to 21.3 ps, the setup of
  ``ahb_hwdata[3]`` up to 21.2 ps at the slow corner. Its self-test fails on
  1.1 against 1.2, whose M7 obstructions differ in 7 rectangles.

Clean-checkout run
------------------

``make signoff THREADS=8`` ran in a clean clone of commit 6eddcf9, with
``build/`` empty and the locked files beside it. It rebuilt the four
releases' layouts and views in 27 minutes, ran the four whole sign-offs side
by side at three jobs each in 76 minutes, and took 110 minutes in all. The
machine's memory in use, read every ten minutes, was at most 27 GB::

    SIGNOFF PASS acamar_cse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acamar_cse_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_metal (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_spares (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

1.0 and 1.1 ran with the release bars. The lock, the committed views
(``[[rebuilt]]``) and the records (22 or 23 figures each) passed in all four,
so 1.0 to 1.2 came out as recorded after 1.3 landed (row R), and 1.3 matched
its record of this run record. The own checks, the floorplan and scan check
and both four-state reset runs passed on all four layouts, the model and
case checks of the 1.1 copy passed, the spare checks of 1.2 and 1.3 passed,
``make spares-equiv`` and ``make metal-equiv`` ended EQUIVALENT, and ``make
metal-equiv-selftest`` ended NOT-EQUIVALENT as it must. No committed file
changed in the clone, so the integration figures of all four releases came
out as committed. The open item of 1.2 and 1.3 is the tool row of each, tried
again in this run.

``bash .ci/run`` in a clean clone of the same commit with an empty ``HOME``
ended ``14 passed, 0 failed`` in 20 minutes, with ``make metal-function``
(344 s) in place of the 1.1 copy's function checks.
