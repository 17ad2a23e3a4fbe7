Acamar-CSE integration notes
============================

Acamar-CSE is delivered as one hard macro, ``acamar_cse``, which sits in the
node between the import block, abutting its west edge, and the mesh convolution
block, across a channel to its east. Software reaches it over the AHB fabric at
its south edge. These notes give what the chip must provide around the macro
and what the views assume. The ports, registers and their behaviour are
specified in *Acamar-CSE interface*, and the clocks and modes in
*Acamar-CSE specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the chip provides
   * - ``core_clk``
     - The core clock of the node, the same clock that clocks the port
       registers of the import block and the mesh block. The chip balances its
       tree so that the neighbours' port registers see each edge at the mean
       clock arrival of the block's own registers. The edge therefore reaches
       the block's clock pin earlier by the block's mean insertion delay,
       which the Liberty views and the integration figures give for each
       corner.
   * - ``fab_clk``
     - The clock of the AHB fabric. It needs no phase relation with
       ``core_clk``.
   * - ``core_rst_n``
     - Active low, at least four ``core_clk`` cycles with the clock running.
       It may be released at any time, because the block synchronizes the
       release. The block stops both data ports in the cycle in which the reset
       falls only if the reset comes from a ``core_clk`` register and reaches
       the block early enough for the one-period bound of *Timing
       constraints* (its paths to ``atom_ready`` and ``grid_valid`` take the
       rest of the cycle). A reset from another source still resets the core,
       but a transfer on the edge just after it may be taken and lost.
   * - ``fab_rst_n``
     - HRESETn of the AHB fabric, released in step with ``fab_clk``, at least
       four ``fab_clk`` cycles with the clock running.
   * - ``test_mode``
     - 0 in operation and 1 throughout scan test, held static in each.
   * - ``scan_en``
     - 0 in operation, 1 during shift.

In scan test both clock ports carry the tester's shift clock, and the 16
chains run from ``scan_in`` to ``scan_out`` at the north edge.

A core reset drops the step in progress, and software recovers as section
"Bricks cut by a core reset" describes. A core reset also ends a TABLE access
that is waiting for the core with ERROR. Software then reloads that entry,
because a write that took ERROR may already have reached the table.

Ports and neighbours
--------------------

The port budgets, drivers and loads of *Timing constraints*, section "Port
budgets", assume the neighbours below. The Liberty views of the block are
indexed by the transition at each port and carry no driver of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Interface
     - Neighbour
     - Assumption
   * - Particle input
     - import block, abutting
     - The import block launches ``atom_valid``, ``atom_data`` and
       ``atom_step_end`` from registers and captures ``atom_ready`` in a
       register, with no more than its flop and the abutment wire inside the
       budget. It sends only atoms whose footprint lies inside the brick,
       by the range rule of *Acamar-CSE interface*, section "Particle
       input". Release 1.0 spreads an atom out of range with a wrapped
       footprint and shows nothing, and release 1.1 drops and reports it
       (section "Atoms out of range" below). To keep the engine busy the
       import block offers an atom at least every 18 cycles.
   * - Grid output
     - mesh convolution block, across a channel
     - The channel's wire and repeaters and the mesh block's setup fit the
       budget in both directions. The mesh block should keep ``grid_ready``
       high during a drain, because each stalled cycle lengthens the step.
   * - Control port
     - AHB fabric
     - The fabric presents ``ahb_hready`` and the address phase within the
       budget and samples ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``
       within it. ``irq_done`` goes to the interrupt controller as a level on
       ``fab_clk``.

Bricks cut by a core reset
--------------------------

A core reset in the middle of a drain ends the brick without ``grid_last``, and
the block sends no done event for it. The mesh block must discard such a brick.
A brick runs from a word with ``grid_first`` to the next word with
``grid_last``. When the mesh block takes a word with ``grid_first``, it drops
any unfinished brick and starts its word count again, so the complete brick
that follows a cut one is kept whole.

A core reset in mid-step loses the atoms already taken, while the import block
may still hold the rest of the step and its marker. One rule covers every
case. The cut step is the first step of which the mesh block has not taken a
whole brick, from ``grid_first`` to ``grid_last``. A done event can be lost
after a whole brick, so ``IRQ.done`` alone does not tell. After
``IRQ.core_reset``, software writes ``CTRL.enable`` low and then sets it
again, and no earlier write enables the core (*Acamar-CSE interface*, section
"Registers"). If the import block still holds any part of the cut step (atoms,
its marker, or both), software sets ``CTRL.discard`` in that write or an
earlier one. The core takes the request after the clear and before it takes
anything more, then drops the rest of the cut step with its marker and drains
nothing for it. In every case the import block then sends the cut step again
from its start, as a new step. The import block's own state tells software
whether it still holds part of the step.

The block takes no transfer behind a marker until the marker's drain has
finished, so a cut step whose marker was taken before the reset has nothing
left at the import block. It is sent again without a discard, unless the
import block has already offered the first transfer of the next step. The
import block must hold that offer, and the core takes it first once enabled
again, so that step is cut as well. Software then sets ``CTRL.discard``, and
the import block sends both steps again in order.

Software
--------

After power-up, software waits for ``STATUS.idle``, clears ``IRQ.core_reset``,
loads all 64 table entries, writes the brick's origin to ``ORIGIN`` for the
mesh side, and sets ``CTRL.irq_enable`` and
``CTRL.enable``. At each done interrupt it reads ``ATOM_COUNT`` and
``LAST_TAG``, in release 1.1 also ``DROP_COUNT`` and ``IRQ``, and clears
``IRQ.done``. The engine stays enabled across steps. After a fab reset it
writes ``ORIGIN`` and ``CTRL`` again. The table survives both resets.

Atoms out of range
------------------

This section applies to release 1.1. Release 1.0 has neither ``DROP_COUNT``
nor ``IRQ.range``, and spreads an atom out of range onto the far faces of the
brick without a trace.

When the done interrupt finds ``IRQ.range`` set, software reads
``DROP_COUNT`` together with ``ATOM_COUNT``. ``DROP_COUNT`` atoms of that step
were taken and dropped, so the brick that was drained for it lacks their
charge, while the ``ATOM_COUNT`` atoms that were spread are in it at the
right points. Whether such a step may be used is software's decision, and the
block drains the brick in either case. The likely cause is a wrong brick
origin in the import block, one that differs from the origin that software
gave the step, so software should compare the two before the next step.
Software then clears the bit with a write of 1 to bit 2 (0x4 alone, or 0x5 with
``IRQ.done``).

``IRQ.range`` is sticky, and a later done event with no drop leaves it set.
If two done events come before software reads the registers, ``DROP_COUNT``
holds the later step's count, and a set ``IRQ.range`` beside a
``DROP_COUNT`` of 0 means that the earlier step dropped atoms.

A driver written for release 1.0 never writes bit 2. On release 1.1, once a
step has dropped an atom, ``IRQ.range`` stays set, and with
``CTRL.irq_enable`` set ``irq_done`` then stays high after the driver has
cleared ``IRQ.done``, so the interrupt comes back at once. A 1.0 driver must
therefore either clear bit 2 at every interrupt, or run with
``CTRL.irq_enable`` clear and poll ``IRQ``. A write of 0x7 clears all three
bits on release 1.1 and is harmless on release 1.0, which ignores unused
bits. A driver that clears ``IRQ`` by writing back the value it read also
clears bit 2, but learns nothing of the drops.

Release 1.3 mends this with ``CTRL.range_irq_enable`` (bit 3), which lets
``IRQ.range`` drive ``irq_done`` only while it is set. *Integration notes of
release 1.3* says how 1.0 and 1.1 drivers behave on it.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on the top layer of the block's power
grid as *Floorplan and power grid* places them. The chip connects to all straps
of both from above. Signals inside the block route on M7 and below, so chip
wiring crosses the block only above M7, and the block's M7 routing must leave
room for the chip's vias down to the straps.

The limit on static IR drop is 2% of the supply on each rail. In a hierarchy the
drops of the levels add, so this 2% is the block's share, from its supply pins
to any cell or macro pin with the pins held at the ideal supply. The chip must
keep the drop of the chip grid down to the block's pins within the rest of its
budget. The block's analysis assumes 2.5 mW for each grid macro and 0.8 mW for
the table macro, and the run records hold the measured drop.

Between spreading phases the engine is near silent, because its clocks are
gated (see *Acamar-CSE specification*, section "Clock gating and idle power").
The idle and full-load figures, each with the run and the window that its
activity came from, are in "Power figures" below.

Hand-off views
--------------

``make views`` writes the views of the signed-off block into ``build/views/``
from the final database of the layout flow. The GDS, netlist and SPEF are
copies of the flow's final files, and the rest is written from the final
database by the router.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``acamar_cse.gds``
     - Layout of the block merged with the kit's cells.
   * - ``acamar_cse.lef``
     - Abstract of the die that *Floorplan and power grid* derives, with the
       signal pins at the die edges and ``VDD`` and ``VSS`` on the M6 straps.
       The obstructions follow the routed metal on M1 to M7, so the chip's
       vias can reach the straps through the gaps in M7.
   * - ``acamar_cse_slow.lib``
     - Timing model at the slow corner (SS, 0.63 V, 100 C).
   * - ``acamar_cse_fast.lib``
     - Timing model at the fast corner (FF, 0.77 V, 0 C).
   * - ``acamar_cse.v``
     - Final netlist with the clock tree, the stitched scan chains, and the
       tap, filler and decap cells.
   * - ``acamar_cse.spef``
     - Parasitics extracted from the routed block.
   * - ``acamar_cse_func.sdc``, ``acamar_cse_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes as signed off, written
       by the timer with the clock tree built. Each port budget names the
       register clock pin that stands for the mean clock arrival on this
       layout, so the files need no other script.

The abstract and the two timing models are also committed in ``views/``, so
that the chip can take them from a checkout. Each starts with a comment line
that names the make targets that write it, and the copy in ``build/views/``
starts with the same line. Sign-off compares the committed copies with the
ones built from the current layout, and fails when they differ (beyond 1% on a
Liberty figure). After the final layout, ``make views-commit`` copies the
built views over the committed ones. The GDS, netlist and SPEF are build
products and are never committed.

Each timing model is written in a session that has only its own corner's
libraries loaded. With both corners loaded, the fast model would get the slow
clock-to-output and hide hold misses at the chip. The models are written from
the functional constraints without the input drivers. Their tables are indexed
by the transition at each port, so the chip's own drivers apply. They carry
the block's 5% OCV derate and the 10% derate on the SRAMs, so the chip should
not derate the model's arcs again.

A model has setup and hold checks on each input against ``core_clk`` or
``fab_clk``, clock-to-output arcs on each output, the clock insertion delay,
the minimum period and pulse width, and the arcs from ``core_rst_n`` to
``atom_ready`` and ``grid_valid``. Each output arc comes twice, and the one
with an ``sdf_cond`` holds the early (shortest) times.

The sections below are written by ``make integration-figures`` from the views
in ``build/views/``, the log of ``make check-idle-power`` and the report of
the last whole sign-off run. ``make signoff`` renews them after the views and
the checks. The target fails when one of these is missing, or older than the
layout, and the section that needed it then says so in place of its figures.

.. include:: integration_figures.rst
