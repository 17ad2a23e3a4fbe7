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

Windows between the clocks
--------------------------

The windows of the crossings between ``core_clk`` and ``fab_clk`` are given
once, as counts of cycles of each clock with their values at 1 ns and at
833 ps, in *Acamar-CSE interface*, section "Windows between the clocks". The
``fab_clk`` part of a window lasts as long at either grade, so a window
counted in core cycles spans more of them at 833 ps. A driver or a chip-level
bench written with core-cycle figures of the 1.0 GHz part must take them
from that table for the grade.

Core reset
----------

A core reset of four ``core_clk`` cycles, the shortest that the
specification allows, serves at 833 ps as at 1 ns. The grade serves a TABLE
access only while the core reports itself idle (row Y of *Design review*),
so it needs no longer core reset around a TABLE access, and the fab side
reads a copy of the core's reset that is held two core cycles longer (row
Z), so it sees every reset of four cycles. Release 2.0 keeps the faults of
rows AA to AC of *Design review*, which release 2.1 mends, and a chip at
833 ps takes 2.1 in its place (*Integration notes of release 2.1*).

Power
-----

The macros' power assumed for the IR analysis is scaled with the clock to
3.0 mW for each grid macro and 0.96 mW for the table macro, and the limit on
static IR drop stays 2% of the supply on each rail. The power under the
workload and idle, each with the run and the window that its activity came
from, and the SLVT share are in the figures below and in run record 17.

.. include:: integration_figures_2.0.rst
