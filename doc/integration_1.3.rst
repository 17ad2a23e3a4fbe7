Integration notes of release 1.3
================================

Release 1.3 is release 1.2 with one new control bit, ``CTRL.range_irq_enable``
(bit 3), made in metal alone on the 1.2 layout. Its pins, outline, base layers,
constraints and the rest of its register map are those of 1.2, so
*Acamar-CSE integration notes* and the figures of release 1.2 hold for it
apart from the bit and the timing figures below. Its hand-off views are those
of ``views/release-1.3/`` and ``make metal-views``.

Drivers
-------

``irq_done`` is high while ``CTRL.irq_enable`` is set together with
``IRQ.done``, ``IRQ.core_reset``, or ``IRQ.range`` with bit 3 set. Bit 3
resets to 0 with a fab reset, and a core reset keeps it. ``IRQ.range`` and
``DROP_COUNT`` behave as in 1.1 whatever bit 3 holds, so a driver that polls
them sees every drop.

=====================  ====================================================
Driver                 Behaviour on release 1.3
=====================  ====================================================
Written for 1.0        Writes 0 to bit 3, so ``irq_done`` follows
                       ``IRQ.done`` and ``IRQ.core_reset`` alone, as on 1.0.
                       Clearing ``IRQ.done`` with 0x1 ends the interrupt
                       even when a step has dropped atoms.
Written for 1.1        Sets bit 3 to keep its range interrupt, and then
                       behaves as on 1.1 and 1.2.
=====================  ====================================================

On releases 1.0 to 1.2 bit 3 reads 0 and a write to it is ignored, so a 1.1
driver that sets it runs unchanged on the earlier releases.

A driver writes ``CTRL`` whole from its own copy of the register and never by
read, modify and write. ``CTRL.discard`` (bit 2) reads 1 until the core has
taken the request, and a write of that 1 back starts a second discard. For
example, after a core reset that cut a step, software writes 0x7 (enable,
interrupt, discard). A driver that then sets bit 3 with ``CTRL |= 0x8`` reads
0x7 while the core has not yet taken the discard, and its write of 0xF, once
the core has taken it, sets a second discard. The next good step is then
dropped with no drain and no done event, and software waits for ever. The
testbench run ``+test=range_irq`` (its ``rmw`` part) shows that sequence and
the second discard (*Verification plan*, section "Release 1.3"). The stray
discard drops whatever the core meets next, so with other timing it can
instead drop a later step, or, when the write lands while the resent step is
streaming, leave that step's spread atoms in the banks to be added into the
next step's brick, which then drains as if whole. Release 2.1 clears the banks when it
takes a discard, so there the stray discard drops a step but adds no atom
to another.

Spares used
-----------

The fix takes eight spare cells of the AHB corner, the fab spare flop of the
AHB group and seven gates of the grid group beside it, and leaves 486.
``views/release-1.3/spares_used.tsv`` lists each used spare with its new
connections, and ``views/release-1.3/spares_left.tsv`` the spares that a later
fix can take.

=================  ==============  =============================================
Spare              Cell            Use
=================  ==============  =============================================
spare_0_0_flop1    SDFHx1          ``CTRL.range_irq_enable``, on the free-running
                                   ``fab_clk`` leaf of the ``CTRL`` flops
spare_0_0_inv0     INVx1           the bit from the flop's ``QN``
spare_0_0_oai0     OAI22x1         next state: write data or held value
spare_0_0_nor1     NOR2x2          next state: fab reset
spare_0_0_nand1    NAND2x2         ``IRQ.range`` gated by the bit into
                                   ``irq_done``'s next state
spare_0_0_nor0     NOR2x1          ``CTRL`` read select
spare_0_0_aoi0     AOI22x1         read data bit 3 with the bit
spare_0_0_inv1     INVx2           read data bit 3 to its output buffer
=================  ==============  =============================================

Views
-----

``make metal-compare-views`` compares the committed views of 1.2 and 1.3.
The abstracts have the same size, the same 294 pins in the same shapes and
the same M7 obstructions, so the chip's supply vias, placed through the gaps
of the 1.2 abstract's M7 obstructions, stay clear of the block's wiring. The
obstructions on M2 to M6 differ where the fix's wires run, and chip wiring,
kept above M7 over the block, never meets them. The timing models have the
same arcs. ``ahb_hrdata[3]`` now passes two more gates, so its clock-to-output
grew by up to 125 ps at the slow corner and 25 ps at the fast one. The other
read data bits share the rerouted register read strobe and moved by up to
21 ps, and the setup of ``ahb_hwdata[3]`` grew by up to 21 ps with its new
load. Eleven tables of the read data ports, one of the slow view and ten of
the fast, have other index points than in 1.2, and no other table moved by
more than these figures. A design that has
integrated 1.2 takes 1.3 by exchanging the views and needs its own timing
run for the AHB ports.

The figures below are read from the 1.3 views, from the idle check on the
1.3 layout and from the whole sign-off run of the 1.3 configuration, in the
same way as those of the other releases.

.. include:: integration_figures_1.3.rst
