Integration notes of release 2.1
================================

Release 2.1 is one layout for both grades. It is the RTL of release 2.0 with
three repairs (*Acamar-CSE specification*, section "Release 2.1"), laid out
at 833 ps with the outline, pins and pin order of 1.3 and 2.0, and signed
off at 1.2 GHz with the grade's limits and at 1.0 GHz with the limits and
constraints of the 1.0 GHz part. A chip that runs ``core_clk`` at 1 ns takes
it in place of 1.3, and a chip at 833 ps in place of 2.0.
*Acamar-CSE integration notes* hold for it apart from what this page says.
Its hand-off views are those of ``views/release-2.1/`` and ``make
grade-views``, the same files at either clock.

Clocks
------

``core_clk`` runs at its grade's period (1 ns or 833 ps) or longer,
``fab_clk`` at 2.5 ns or longer at any ratio to it, and the shift clock at
100 MHz. Throughput stays 18 core cycles an atom. The port budgets keep their
absolute values at both clocks, so inside the block the particle port has
600 ps of the period at 1 ns and 433 ps at 833 ps, and the grid port 500 and
333 ps.

What a chip with release 1.3 changes
------------------------------------

* Nothing in the floorplan or the pin-to-pin routing: sign-off's frozen check
  holds ``ports``, ``pins``, ``pin_order`` and ``outline`` against the final
  1.3 layout.
* The supply vias. The chip reaches the M6 straps through gaps in the
  block's M7, which differs from that of 1.3. Release 2.1 keeps a via window
  free of M7 over every M6 strap, 768 in all, listed in
  ``views/release-2.1/via_windows.tsv``, and ``make grade-check-windows``
  checks that the abstract leaves each one open. The 1.3 abstract covered
  475 of them, so a chip that placed its vias from it places them again.
* The timing models of ``views/release-2.1/``, whose arcs and pins are those
  of 1.3, with the delays of this layout.
* The grid macro's behavioural model in chip simulations, which is
  ``grade/sim/fakeregfile_128x64.v`` as in 2.0.

A chip with release 2.0 changes the timing models and nothing else of its
floorplan, since the via windows stand where they stood.

What software sees
------------------

* After a core reset, the core is enabled only by software that writes
  ``CTRL.enable`` 0 and then 1 once ``IRQ.core_reset`` is set. A driver that
  recovers as *Acamar-CSE integration notes*, section "Bricks cut by a core
  reset", says needs no change. A driver that relied on an enable written
  before the reset now finds the core idle with ``CTRL.enable`` reading 1.
* A discard taken while the banks hold atoms of the step clears them first,
  which takes 128 core cycles more before the core takes transfers.
* A TABLE access that a core reset ends with ERROR never reaches the table
  after the reset, at either clock, so the 1.0 GHz part no longer needs a
  core reset of nine cycles around TABLE accesses. A write that the reset
  meets lands whole at its own address or not at all, and software reloads
  an entry whose write took ERROR as before.

Power
-----

The macros' power assumed for the IR analysis is that of each grade's
limits: 2.5 mW for each grid macro and 0.8 mW for the table macro at 1 GHz,
and 3.0 and 0.96 mW at 1.2 GHz. The sections below give the port timing
from the views, the power under the workload and idle, and the sign-off
figures, first at 1.2 GHz and then at 1.0 GHz.

Figures at 1.2 GHz
------------------

.. include:: integration_figures_2.1.rst

Figures at 1.0 GHz
------------------

.. include:: integration_figures_2.1_1000mhz.rst
