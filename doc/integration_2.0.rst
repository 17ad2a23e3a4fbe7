Integration notes of release 2.0
================================

Release 2.0 is the 1.2 GHz grade of release 1.3: the same function, registers,
ports and drivers, laid out anew from synthesis at 833 ps (*Acamar-CSE
specification*, section "Release 2.0"). *Acamar-CSE integration notes* and
*Integration notes of release 1.3* hold for it apart from what this page
says. Its hand-off views are those of ``views/release-2.0/`` and ``make
grade-views``.

Clock and throughput
--------------------

``core_clk`` runs at up to 1.2 GHz (833 ps), ``fab_clk`` at up to 400 MHz and
the shift clock at 100 MHz, as in 1.0. Throughput stays 18 core cycles an
atom, so an atom takes 15 ns at 1.2 GHz.

What carries over from the 1.0 GHz grade
----------------------------------------

* The outline (151.686 x 108.270 um), the 294 signal and clock pins, their
  shapes, layers and order: sign-off's frozen check holds ``ports``,
  ``pins``, ``pin_order`` and ``outline`` against the final 1.3 layout, so a
  chip floorplan and its pin-to-pin routing take either grade.
* The port budgets, in absolute time: the neighbours' delays do not shrink
  with the period, so the particle port keeps 400 ps outside the block, the
  grid port 500 ps and the AHB port 1.1 ns at 400 MHz. Inside the block the
  particle port has 433 ps of the 833 ps period and the grid port 333 ps, and
  the reset paths that force ``atom_ready`` and the grid outputs low when
  ``core_rst_n`` falls meet 433 and 333 ps.
* The register map, the drivers and the rules of *Integration notes of
  release 1.3*, ``CTRL.range_irq_enable`` among them.

What does not carry over
------------------------

The supply vias. The chip reaches the M6 supply straps through gaps in the
block's M7, and the grade's M7 wiring differs from that of 1.0 to 1.3, so a
chip that placed its vias from the 1.3 abstract places them again from the
2.0 abstract. The grade keeps via windows free of M7 over every M6 strap:
0.864 um wide along the strap at a pitch of 8.64 um, and the strap's width
with 0.144 um on either side across it, 768 windows in all. Each window is
listed, net and corners in um, in ``views/release-2.0/via_windows.tsv``, and
the 2.0 abstract leaves every one of them open. ``make
grade-check-windows`` checks that on the committed abstract, and its
self-test fails on the 1.3 abstract (475 of the 768 windows covered) and on a
copy of the 2.0 abstract with one window covered. A chip that places its
supply vias inside the windows gets the same via places on any later layout
of the grade.

The timing models. The grade's models in ``views/release-2.0/`` replace those
of 1.3: the arcs and pins are the same, and the delays are those of the
grade's layout. Each model is written in a session with its own corner's
libraries alone, as in 1.0. The figures below give the port timing read from
them.

The behavioural model of the grid macro. A chip simulation at a period below
1 ns takes the grade's model (``grade/sim/fakeregfile_128x64.v``), which
compares a read's and a write's edge in real time. The model of 1.0 to 1.3
compares them in whole nanoseconds and gives X on a read at 833 ps that the
macro does not give.

Windows in core cycles
----------------------

*Acamar-CSE interface* gives some windows of the crossings between the two
clocks in core cycles, counted at 1 ns. The part of such a window that the
fab side's synchronizers take lasts as long at either grade, so at 833 ps it
spans more core cycles. The window for a core reset after the last grid word
that loses the step's done event becomes, counted in core cycles after the
edge that takes the last word:

* a ``core_rst_n`` that falls in cycle 1 or 2 always loses the event;
* one that falls in cycle 3 to 5 loses it at some phases of ``fab_clk``,
  and one in cycle 6 or later never does, which is the 1 GHz window taken
  in time;
* with the done request's synchronizer resolving a cycle late, cycles 6 to
  8 can lose it too, and cycle 9 or later never does, again by the 1 GHz
  window taken in time.

``make grade-bench`` ran the locked bench's sweep of these resets (cycles 1
to 8, five passes each) at 833 ps: the ordinary run kept the event in all
resets from cycle 5, and the ten late runs lost it in 8 of their 50 resets in
cycle 7 and in none of the 50 in cycle 8. The sweep stops at cycle 8, so
cycle 9 rests on the time argument alone. The locked bench asks the event
kept from cycle 7 in its late runs, the 1 GHz figure, so six of its ten late
``reset_core`` runs fail at 833 ps; they stay in ``make grade-bench`` as
listed misses. The other windows of *Acamar-CSE interface* scale the same
way: their core-cycle part takes 833 ps a cycle and their ``fab_clk`` part
is unchanged.

Power
-----

The macros' power assumed for the IR analysis is scaled with the clock to
3.0 mW for each grid macro and 0.96 mW for the table macro, and the limit on
static IR drop stays 2% of the supply on each rail. The power under the
workload and idle, each with the run and the window that its activity came
from, and the SLVT share are in the figures below and in run record 17.

.. include:: integration_figures_2.0.rst
