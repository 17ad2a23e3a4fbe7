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
       tree so that the block's clock pin and the neighbours' registers see the
       same edge. The block's insertion delay is in its Liberty views.
   * - ``fab_clk``
     - The clock of the AHB fabric. It needs no phase relation with
       ``core_clk``.
   * - ``core_rst_n``
     - Active low, at least four ``core_clk`` cycles with the clock running.
       It may be released at any time, because the block synchronizes the
       release. The block stops both data ports in the cycle in which the reset
       falls only if the reset comes from a ``core_clk`` register within the
       input budget. A reset from another source still resets the core, but a
       transfer on the edge just after it may be taken and lost.
   * - ``fab_rst_n``
     - HRESETn of the AHB fabric, released in step with ``fab_clk``, at least
       four ``fab_clk`` cycles with the clock running.
   * - ``test_mode``
     - 0 in operation and 1 throughout scan test, held static in each.
   * - ``scan_en``
     - 0 in operation, 1 during shift.

In scan test both clock ports carry the tester's shift clock, and the 16
chains run from ``scan_in`` to ``scan_out`` at the north edge.

A core reset drops the atoms of the step in progress. Software sees
``IRQ.core_reset``, clears ``CTRL.enable`` and sets it again, and the import
block must send the step again from its start. A core reset also ends a TABLE
access that is waiting for the core with ERROR. Software then reloads that
entry, because a write that took ERROR may already have reached the table.

Ports and neighbours
--------------------

The port budgets of *Acamar-CSE interface* assume the neighbours below. The
timing views take a ``BUFx2_ASAP7_75t_R`` driver on each input and a 5 fF load
on each output, and 10 fF on the grid outputs.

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
       budget. It guarantees that each footprint lies inside the brick. To
       keep the engine busy it offers an atom at least every 18 cycles.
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
A complete brick is always the 1,024 words that end with ``grid_last``, so the
mesh block keeps those and drops any earlier words received since the previous
``grid_last``.

Software
--------

After power-up, software waits for ``STATUS.idle``, clears ``IRQ.core_reset``,
loads all 64 table entries and ``ORIGIN``, and sets ``CTRL.irq_enable`` and
``CTRL.enable``. At each done interrupt it reads ``ATOM_COUNT`` and
``LAST_TAG`` and clears ``IRQ.done``. The engine stays enabled across steps.
After a fab reset it writes ``ORIGIN`` and ``CTRL`` again. The table survives
both resets.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on the top layer of the block's power
grid as *Floorplan and power grid* places them. The chip connects to all straps
of both from above. Signals inside the block use M1 to M7, so chip wiring crosses the
block only above M7, and the block's M7 routing must leave room for the chip's
vias down to the straps.

The limit on static IR drop is 2% of the supply on each rail. In a hierarchy the
drops of the levels add, so this 2% is the block's share, from its supply pins
to any cell or macro pin with the pins held at the ideal supply. The chip must
keep the drop of the chip grid down to the block's pins within the rest of its
budget. The block's analysis assumes 2.5 mW for each grid macro and 0.8 mW for
the table macro. By calculation before layout the drop is about 0.9%, and the
run records hold the measured figure.

Between spreading phases the engine is near silent, because its clocks are
gated (see *Acamar-CSE specification*, section "Clock gating and idle power").
The idle and full-load power figures, each with the activity it came from, are
in the run records.

Hand-off views
--------------

The top Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Merged layout of the block with the kit's cells and the nine macros.
   * - LEF
     - Abstract with pins, supply straps and obstructions on M1 to M7.
   * - Liberty
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast corner
       (FF, 0.77 V, 0 C).
   * - Netlist
     - Signed-off Verilog netlist with the clock tree and the stitched scan
       chains.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes.
   * - Power figures
     - Idle and full-load power at the typical corner, with their activity.

Both SRAM types have typical timing only, taken with a 10% derate at each
corner, and an assumed power. Liberty timing through the macros, the IR-drop
figure and the power figures therefore rest on those models and are estimates.
