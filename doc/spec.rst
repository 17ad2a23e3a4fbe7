Acamar-CSE specification
========================

Acamar-CSE is the charge-spreading engine of the molecular dynamics ASIC. In
each time step it takes the atoms of its node, spreads the charge of each atom
onto a 16x16x8 brick of the long-range mesh with a separable Gaussian kernel,
and at the end of the step streams the brick to the mesh convolution block,
clearing it as it goes. For the rest of the step it sits idle with its clocks
gated.

The engine is one flat ASAP7 macro, ``acamar_cse``, of about 45,000 placed
cells with eight ``fakeregfile_128x64`` grid macros and one ``fakeram7_64x28``
table macro. The first plan counted about 50,000. The frozen RTL at 12 lanes,
the top of the accepted range, synthesizes to about 36,800 cells and places
45,096 (run record *Third review, signed off*), and run record *Trial netlist
and first placements* counts the first netlist unit by unit. No function was
padded or cut to reach either figure.
It runs at 1.0 GHz on ``core_clk``, or at 1.2 GHz in the grade of section
"Release 2.0", and its control port runs on ``fab_clk``. The page describes
release 2.1, which serves both grades (section "Release 2.1").
Number formats and rounding are fixed in *Arithmetic and unit boundaries*, the
ports and registers in *Acamar-CSE interface*, and the placement on the die in
*Floorplan and power grid*.

Normal operation
----------------

Software loads the 64-entry Gaussian table and the brick origin over the AHB
port while the engine is disabled, and then sets ``CTRL.enable``. The import
block sends one atom per 96-bit transfer on the particle port and ends each
time step with a marker, a transfer with ``atom_step_end`` high that carries no
atom. The import block sends only atoms whose footprint lies inside the brick.
Release 1.0 relies on that, and release 1.1 drops and reports any other atom
(section "Release 1.1").

For each atom the engine looks up 18 weights (six support points on each of
three axes), forms the 36 products of charge, x weight and y weight, scales each
by the six z weights and adds the 216 results into the brick. With the planned
12 lanes it takes one atom every 18 cycles, so a step of 256 atoms is spread in
4,608 cycles. When the marker reaches the head of the input buffer and all
atoms before it have been added, the engine drains the brick on the grid port,
one 64-bit word per cycle while ``grid_ready`` is high, and writes zero behind
each word it reads. After the last word it raises the done event, which sets
``IRQ.done`` and records the step's atom count and last tag. Atoms of the next
step follow the marker with no action from software.

Positions arrive relative to the brick origin, so the engine never reads the
``ORIGIN`` register. Software keeps the brick's origin there for the mesh side,
and writes it only while the engine is disabled and idle, so that it always
describes the brick in flight. To change the table, software clears
``CTRL.enable``, waits for ``STATUS.idle``, writes, and sets ``CTRL.enable``
again, normally between steps.

Units
-----

=================  ==========================================  ====================================
Unit               Function                                    Main state
=================  ==========================================  ====================================
``cse_atom_in``    Skid buffer, field split, marker at head    2 x 97 bits
``cse_weight``     Distance, square, table lookup,             weight set 18 x 14 bits, double
                   interpolation and saturation, one lookup    buffered
                   per cycle
``cse_table``      Wrapper of ``fakeram7_64x28``, one port     table macro
                   on the core clock
``cse_tensor``     ``A = q wx`` (6 per atom) and ``T = A wy``  two halves, each with 36 T values,
                   (36 per atom, two per cycle), issue to the  six z weights, footprint start, tag,
                   lanes                                       and the issue window
``cse_lane``       ``C = T wz`` with rounding, ``LANES``       operand register and two multiply
                   copies                                      stages each
``cse_route``      Steers each product to its bank and word    two register stages
                   half, merges halves, builds the mask
``cse_bank``       Read-modify-write with forwarding, clear    8 copies, each around one
                   and drain access                            ``cse_grid_ram``
``cse_drain``      Drain sequencer, credit-counted FIFO,       7 x 64-bit FIFO and the port
                   grid port                                   register, 8 credits
``cse_ctrl``       Enable, marker barrier, bank clear,         step count and last tag
                   done event
``cse_ahb``        AHB-Lite slave, registers, table access,    fab domain
                   interrupt
``cse_cdc``        Handshakes between the two clocks
=================  ==========================================  ====================================

Clock gates, synchronizers and the two SRAM types sit behind wrappers
(``cse_clock_gate``, ``cse_sync``, ``cse_reset_sync``, ``cse_table`` and
``cse_grid_ram``), so no unit instantiates a library cell directly. In release
1.1 ``cse_atom_in`` also holds a range flag for each entry, ``cse_ctrl`` a
drop count, and ``cse_ahb`` the ``DROP_COUNT`` register and ``IRQ.range``.

Pipeline
--------

At 12 lanes three stages each spend 18 cycles on an atom and hand it on
through double buffers: the weight unit, the tensor unit and the lanes. While
atom n+1 is weighted, atom n is formed into its tensor and atom n-1 is
multiplied. Atom n+1's weights overwrite the weight set that atom n-1 came from, so everything
the lanes still need moves into the tensor half together with the T values:
the six z weights, the footprint start and the tag.

The weight unit makes its 18 lookups in the order x0 to x5, y0 to y5, z0 to z5,
one per cycle on the single table port. The tensor unit works through the
footprint column by column. It forms the column's ``A`` value on the first of
three cycles and two ``T`` values on each of them, so an atom takes 18 cycles
here too. On the last of these cycles it releases the weight set and copies
the six z weights, the footprint start and the tag into the half.

The lanes take the 216 points of an atom in row-major order, row ``r = 6i + j``
with z fastest, ``LANES`` points per cycle, and each atom starts on a fresh
cycle. At 12 lanes cycle ``c`` of an atom carries the two rows ``(i, 2m)`` and
``(i, 2m+1)`` of footprint column ``i``, with ``c = 3i + m``. Each cycle the
tensor unit loads the rows of the cycle into an issue window, together with a
copy of the z weights, so every lane multiplier starts from registers. A half
is given back for forming in issue cycle ``ceil(216 / LANES) - 17`` of its atom
(the first cycle at 12 lanes, the nineteenth at 6). Forming writes two rows a
cycle and copies the z weights on its eighteenth cycle, so from that point the
rows it writes can no longer overtake the issue, and the new z weights land
after the last issue cycle.

The timeline below follows one atom at 12 lanes. Cycle 0 is the cycle in
which the atom's first lookup starts, and cycle ``L`` the first cycle of its
issue window. A value is listed in the cycle in which it sits in the stage's
register. Nothing after the input can stall, because each bank takes one word
per cycle, so the timeline holds for all atoms in the pipeline.

================  ==============  ==================================================
Cycle             Unit            Work on the atom
================  ==============  ==================================================
0 to 17           weight          lookups of x0 to x5, y0 to y5 and z0 to z5 start,
                                  one per cycle
3 to 20           table           the macro is read for each lookup
7 to 24           weight          interpolated and saturated weights written to the
                                  weight set
``T`` to          tensor          forming, one column every three cycles, into a
``T+17``                          free half
``L+c``           tensor          issue window holds rows 2c and 2c+1
                                  (``c`` = 0 to 17)
``L+c+1``         lane            operands registered
``L+c+2``         lane            two partial products of T times z weight
``L+c+3``         lane            product rounded, leaves the lane
``L+c+4``         route stage 1   bank and word half decoded
``L+c+5``         route stage 2   one word and mask per bank
``L+c+6``         bank stage 1    contribution registered, read address to macro
``L+c+7``         bank stage 2    read data or forwarded sum plus contribution
``L+c+8``         bank stage 3    sum written at the end of the cycle
``L+c+9``         bank stage 4    written sum held for forwarding
================  ==============  ==================================================

A contribution reaches its bank in the third cycle after it leaves the lane,
inside the limit of five. ``T`` and ``L`` are listed with the other figures
that the RTL fixes at the end of this page. The last word of a lone atom is
written at the end of cycle ``L+25``.

Throughput
----------

An atom takes ``ceil(216 / LANES)`` cycles in the lanes, which is 18 at the
planned 12 lanes and 36 at 6. The weight and tensor units take 18 cycles at any
lane count, so the lanes set the rate. The only stalls are an empty input, the
marker barrier and the drain.

The figure ``cycles_per_atom`` is measured from the acceptance of atom 16 to
the acceptance of the last atom, divided by the number of atoms between them,
over a run of at least 200 atoms with the input and output at full rate. It must
not exceed 18 at 12 lanes. Starting at atom 16 keeps the skid buffer, which
takes the first atoms at once, out of the figure. The overlapping-atom run also
reports ``overlap_cycles``, counted in ``core_clk`` edges from the edge that
takes the first atom to the edge that takes the last grid word.

Lane count
----------

``LANES`` may be set from 6 to 12. The windows stay row-major at any width.
Consecutive rows differ in y parity, because a column has six rows. A window
that touches three rows holds at most five points of the first and third
together, and those points fall in different z words. As a result no bank is
asked for two words in one cycle at any lane count.

Scatter-add banks
-----------------

The brick holds 2,048 points of 32 bits as 1,024 words of two points. The word
of point ``(x, y, z)`` is ``w = z >> 1`` of column ``(x, y)``, and it lives in
bank ``b = {y[0], w[1:0]}`` at address ``{x[3:0], y[3:1]}``. A row of six points
starting at ``z0`` touches three or four words, each in a different bank, and
the two rows of a 12-lane cycle have opposite y parity, so they do not share a
bank.

=====  ===============  ====================================
z0     Words touched    Halves written
=====  ===============  ====================================
0      0, 1, 2          both halves
1      0, 1, 2, 3       high half of word 0, low half of 3
2      1, 2, 3          both halves
=====  ===============  ====================================

A word with only one point in the row is written with the other half masked.
The route sets the masked half's contribution to zero, so the whole word can be
forwarded and added.

Each bank is a three-stage read-modify-write around its macro, which it reads
and writes through separate ports on the core clock, with a fourth register
for forwarding.

1. The contribution is registered at the bank, and its address goes to the
   macro's read port.
2. The word's current value is added to the contribution, point by point with a
   32-bit adder each, and the sum is registered.
3. The sum is written to the macro at the end of the cycle.
4. The sum that was just written is held for one more cycle.

Atoms that overlap can bring a word back in consecutive cycles, so the value in
stage 2 comes from one of three sources, newest first:

* The stage 3 sum, which is not yet written. It serves a word that returns
  after one cycle (distance one).
* The stage 4 sum, written on the edge on which this read was taken (distance
  two).
* The read data of the macro (distance three or more).

The macro's output for a read and a write of one address on one edge is not
relied on, and our behavioural model of the macro returns X for it, so a missing
forward shows up in simulation. The select is decoded from address compares
in stage 1, a cycle early, so only a 3:1 select and the adders follow the
clock-to-output of the macro in stage 2. Each of the three select registers
is held in four copies, one for each 16 bits of the word, to keep buffers out
of the loop. This loop sets the frequency. By estimate it holds about 800 ps of
work in the 1,000 ps cycle at the slow corner with LVT cells, and about 910 ps
with RVT. The estimate counts the 218 ps clock-to-output of the macro with the 10% derate of its typical-only timing,
the uncertainty and 5% OCV.

Example of overlapping atoms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take atom P with footprint start ``(x0, y0, z0) = (2, 3, 1)``. Its last cycle
carries rows ``(x, y) = (7, 7)`` and ``(7, 8)`` with z from 1 to 6. Row
``(7, 7)`` has odd y, so it goes to banks 4 to 7 at address 59, and row
``(7, 8)`` to banks 0 to 3 at address 60. Its last but one cycle carries rows
``(7, 5)`` (banks 4 to 7, address 58) and ``(7, 6)`` (banks 0 to 3, address 59).

Atom Q starts at ``(7, 7, 1)``, which is ``x0 + 5`` and ``y0 + 4``. Its first
cycle carries rows ``(7, 7)`` and ``(7, 8)`` again, so all eight banks see the
same words in two consecutive cycles. Bank 5 (odd y, word 1, points z = 2 and 3)
goes as follows, with P's last cycle in stage 1 in cycle ``B``:

=========  ===========  ===========  ==============  ===========  =====================
Cycle      Stage 1      Stage 2      Stage 3         Stage 4      Stage 2 adds to
=========  ===========  ===========  ==============  ===========  =====================
``B``      P, 59        P, 58
``B+1``    Q, 59        P, 59        P, 58                        macro data of 59
``B+2``    Q, 60        Q, 59        P, 59           P, 58        stage 3 sum (P, 59)
``B+3``                 Q, 60        Q, 59           P, 59        macro data of 60
=========  ===========  ===========  ==============  ===========  =====================

Atom R instead starts at ``(7, 5, 1)``, which is ``x0 + 5`` and ``y0 + 2``. Its
first cycle carries rows ``(7, 5)`` and ``(7, 6)``, the words of P's last but
one cycle, two cycles later:

=========  ===========  ===========  ==============  ===========  =====================
Cycle      Stage 1      Stage 2      Stage 3         Stage 4      Stage 2 adds to
=========  ===========  ===========  ==============  ===========  =====================
``B``      P, 59        P, 58
``B+1``    R, 58        P, 59        P, 58                        macro data of 59
``B+2``    R, 59        R, 58        P, 59           P, 58        stage 4 sum (P, 58)
``B+3``                 R, 59        R, 58           P, 59        stage 4 sum (P, 59)
=========  ===========  ===========  ==============  ===========  =====================

At the end of cycle ``B+1`` the macro writes the sum of P for address 58 on
the same edge on which it reads 58 for R, so R must take that sum from stage 4.
In cycle ``B+3`` the second word of R (address 59) follows the last word of P
by two cycles as well. The overlapping-atom run builds chains of such atoms,
some at distance one and some at distance two, so both forwarding paths are
used at every atom boundary.

Grid sums wrap in 32-bit two's complement, so the order in which contributions
reach a point never changes the result, and the brick is bit-exact against the
reference model.

Drain
-----

The drain sends the brick in the order ``k = 64x + 4y + w``, so the z word
changes fastest and eight consecutive words visit all eight banks once. Word
``k`` carries ``{point(x, y, 2w+1), point(x, y, 2w)}``. ``grid_first`` marks
word 0 and ``grid_last`` word 1023, so the mesh block can find the start of a
brick even after a brick that a core reset cut short.

The drain uses the bank pipelines. A drain read is registered in the drain
unit, enters bank stage 1 in the next cycle like a contribution, takes the
word's current value (forwarded if need be) and hands it from stage 3 to the
drain FIFO while it writes zero in its place. The delay from issue to the FIFO
is given at the end of this page. The drain issues a read only against a free
credit. There are eight credits, for the seven FIFO entries and the port
register, and a credit taken at issue comes back when its word leaves the
port, seven cycles later while ``grid_ready`` is high. Eight credits therefore
keep the drain at one word per cycle, and 1,024 words take 1,024 cycles. When
``grid_ready`` falls the credits run out and the reads stop, and the words
already read and zeroed wait in the FIFO until they are sent.

Step sequencing
---------------

The step controller in ``cse_ctrl`` runs the engine through these states.

========  ===============================================================
State     Operation
========  ===============================================================
CLEAR     After a core reset, and when the core takes a discard request
          while the banks hold atoms of an unfinished step, zero is
          written to all addresses of the eight banks in parallel, in
          128 cycles.
RUN       Atoms are taken while the core is enabled.
BARRIER   A marker is at the head of the input buffer. The controller
          waits until the weight unit, tensor, lanes, route and banks are
          empty.
DRAIN     The brick is drained and cleared.
FINISH    The done event is raised with the step's count and last tag,
          and the marker leaves the input buffer.
========  ===============================================================

The marker is a barrier. All atoms accepted before it are in the drained brick,
and no atom behind it is weighted before the drain has finished. A bank is
therefore never offered more than one of a contribution, a clear and a drain
read in one cycle. ``atom_ready`` is low while a marker waits in the two-entry
skid buffer, so no transfer of the next step is taken until the marker leaves.
A core reset during a drain can then drop only the marker, never a transfer
of the next step with it. A step with no atom drains a brick of zeros and
reports a count of 0 and a tag of 0. In release 1.1 the done event also
carries the step's drop count, and a step whose atoms were all dropped
drains like a step with no atom.

The done event is a four-phase request to the fab domain, kept by a
``cse_event`` in the core until it retires. It retires three core cycles after
the core has seen the acknowledge fall, with no fab reset seen meanwhile. The
controller holds the count and tag until then, and the marker of a second step
that reaches FINISH earlier waits. The core reset event uses a second
``cse_event``. A fab reset raises a reset mark in the fab domain, held until
the core's copy of it comes back. While the core sees the mark, each event
still in flight drops its request, and it raises it again once the mark has
gone. After its reset the fab domain answers a request only once it has seen
it low, so a request still high from before the reset is not reported twice,
and each event is reported exactly once after the reset.

The core is enabled when it sees ``CTRL.enable`` high after having seen it low
since its last reset, in two cycles running, and only while the engine is
empty. A low level counts as seen only once the handshake of the core reset
event has finished. When it sees enable low it stops taking transfers,
finishes the atoms and the marker it has already accepted with the table it
started with, and then reports idle. The partial brick stays in the banks,
and the step goes on when software enables the engine again, unless the core
takes a discard request first.

The core reports ``idle`` when it sees enable low, is disabled, holds no
transfer, has nothing in flight and is neither draining nor clearing. This
level is also the answer to enable. The fab domain changes the enable level
that it sends only while the answer matches it (idle low for a high level,
idle high for a low one), so each level is held until the core has seen it.
``STATUS.idle``, and with it the TABLE and ORIGIN guards, reads the answer
only while the sent level is low, and such a reading always postdates the
core's last sight of enable, at any ratio of the two clocks. When the fab
domain takes a core reset event while ``CTRL.enable`` is 1, it sends enable
low from then on until software writes ``CTRL.enable`` 0, so a level written
before the reset, held back or not, never enables the core after it. The
other status levels reach the fab domain through synchronizers.

``CTRL.discard`` is a four-phase request of its own. The fab domain sends it
while the core's acknowledge is low and clears the register when the
acknowledge comes, and it holds the enable level low while the register is
set. The core takes the request while it is disabled and empty, so before any
enabling that follows, and a request still set after a core reset is taken
once the clear has ended. If atoms have been spread since the last drain or
clear, taking it sends the controller to CLEAR, so the atoms of the step that
are already spread are dropped as well, and the enable level can rise only
after that clear. From then on the input buffer
hands its atoms to nothing. They are popped at once, reach no unit and are
not counted, and the next marker is popped in the RUN state without a drain
or a done event. The core then runs normally. Discarding is kept across
changes of enable, shows in ``STATUS.discarding``, and ends early only at a
core reset. This lets software drop the rest of a step that a core reset cut
short, which the import block may still hold.

Resets
------

``core_rst_n`` passes through ``cse_reset_sync``, which asserts at once and
releases after two ``core_clk`` edges. Its output is the synchronous reset of
every core control register, and it also forces ``atom_ready`` and
``grid_valid`` low at once, so no transfer is taken in the cycle in which
``core_rst_n`` falls. ``fab_rst_n`` is the AHB's HRESETn, released in step with
``fab_clk``, so it is used directly as the synchronous reset of the fab domain
with no release stages. Datapath registers have no reset, and neither have the
step's count and tag that the core holds for the done event (nor, in release
1.1, its drop count). ASAP7 has no scan flop with an asynchronous reset, so
only the two flops of the reset synchronizer reset asynchronously. A reset
must last at least four cycles of its own clock with the clock running. The
clock gates are open during their domain's reset, so gated control registers
see it.

A reset of one domain leaves the other running.

Core reset alone
  ``atom_ready`` and ``grid_valid`` go low at once, and the atoms, markers and
  partial sums of the step are lost. A drain cut short ends without
  ``grid_last``. The next brick begins with ``grid_first``, and the mesh block
  drops the unfinished one when it sees that word. The table lives in
  the core domain, so a TABLE access that starts while the core is in reset
  gets ERROR, and so does one that is waiting for the core when the reset
  comes, unless its acknowledge has already arrived. As soon as the reset
  ends the core raises the sticky ``IRQ.core_reset`` through its own
  handshake and starts to clear the banks. It stays disabled until software,
  once ``IRQ.core_reset`` is set, changes ``CTRL.enable`` from 0 to 1, and a
  1 written before never enables it (*Acamar-CSE interface*, section
  "Registers"). If the import block still holds the rest of the cut step,
  software sets ``CTRL.discard`` in the write that enables the core again or
  before it, and the core takes the request after the clear and drops those
  atoms and their marker, so a step that a reset cut short is never drained
  as if it were whole. The import block then sends the cut step again from
  its start. The table macro has no reset and keeps its contents. Its control
  and address pins are driven from registers alone, so a TABLE write that the
  reset meets lands whole at its own address or not at all.

Fab reset alone
  The AHB registers return to their reset values, which clears
  ``CTRL.enable``, ``CTRL.irq_enable``, ``CTRL.discard``, ``ORIGIN`` and
  ``IRQ``, and in release 1.1 ``DROP_COUNT``. The core sees enable low,
  finishes the atoms it has already accepted with the table it started with,
  and takes no more. A done or core reset event whose handshake is in flight
  is reported once after the reset ends, through the reset mark. Software
  restores ``ORIGIN`` and ``CTRL`` to go on with the step.

Both, at power-up
  The core clears the banks, and ``IRQ.core_reset`` is set once the fab domain
  has left reset. The table holds no valid contents until software loads it.

Clocks and modes
----------------

==============  =========  ==================================
Clock           Period     Domain
==============  =========  ==================================
``core_clk``    1000 ps    everything but the control port
``fab_clk``     2500 ps    AHB slave, registers, fab side of
                           the handshakes
==============  =========  ==================================

The table gives the rated periods, and in the 1.2 GHz grade ``core_clk`` is
rated at 833 ps. ``core_clk`` runs at its rated period or longer and
``fab_clk`` at 2.5 ns or longer, at any ratio of the two.

The two clocks are asynchronous. Setup is timed at the slow corner (SS,
0.63 V, 100 C) and hold at the slow and fast (FF, 0.77 V, 0 C) corners. The
uncertainties, the on-chip variation and the derate of the SRAMs, which have
typical timing only, are given in *Timing constraints*. Figures that rest on
the SRAMs' timing are estimates. Power is taken at the typical corner (TT,
0.7 V, 25 C).

There are two timing modes. In ``func``, ``test_mode`` and ``scan_en`` are held
at 0. In ``shift`` both are held at 1, and both clock ports carry a 10 ns shift
clock that keeps the names ``core_clk`` and ``fab_clk``.

A signal that crosses between the clocks is either a level through a two-flop
``cse_sync`` or part of a four-phase request and acknowledge built from such
levels. Each side of a handshake is reset in its own domain, so a reset returns that
side to the idle level and the other side sees no false event. The
synchronizers themselves have no reset. With the clock running through a reset
they keep following the other side, so a level that was high before the reset
is seen high at once after it.

=========================  ===============  ======================================
Crossing                   Direction        Kind
=========================  ===============  ======================================
``CTRL.enable``            fab to core      level, answered by idle
``CTRL.discard``           fab to core      handshake
fab reset mark             fab to core      level, echoed back
status, core in reset      core to fab      levels
done event                 core to fab      handshake, count and tag held,
                                            and in release 1.1 the drop count
core reset event           core to fab      handshake
table access               fab to core      handshake, address and write data
                                            held, read data held until the
                                            request falls
=========================  ===============  ======================================

The buses that cross are held stable from before their request rises until
after it is acknowledged, so they need only a bounded delay of one core period
and no synchronizer.

Clock gating and idle power
---------------------------

The engine spends most of each time step idle, and its ungated clock tree
alone would exceed the idle budget. Each unit of the core therefore sits
behind a coarse clock gate, a ``cse_clock_gate`` around the kit's ICG cell,
and synthesis adds enable gates for the registers behind it, so that at least
90% of the flops sit behind a gate. The enables are put together in
``cse_ctrl``, each from signals that show work in its unit or on the way to
it, and a gate opens in the cycle in which the work arrives.

========================  ============================  ==============================================
Gate                      Clocks                        Open while (besides the core reset)
========================  ============================  ==============================================
``weight_clock_gate``     ``cse_weight``                an atom is at the head of the input buffer,
                                                        or the weight unit holds an atom, a lookup in
                                                        its pipeline or a full weight set
``table_clock_gate``      ``cse_table`` and the table   the weight gate is open, or a table request
                          macro                         is pending (request seen, access issued or
                                                        acknowledge high)
``tensor_clock_gate``     ``cse_tensor``, both halves   a weight set is offered, or the tensor unit
                          and the issue window          is forming, holds a locked or full half, or
                                                        is issuing
``lane_clock_gate``       all ``LANES`` lanes           a lane is enabled at the issue window, or a
                                                        lane holds an operand, partial products or a
                                                        product
``route_clock_gate``      ``cse_route``                 a product enters, or either route stage
                                                        holds one
``bank_clock_gate`` of     bank ``b`` and its grid       a contribution, clear or drain read arrives
``g_bank_gate[b]``        macro                         for the bank, or stage 1, 2 or 3 holds one
``drain_clock_gate``      ``cse_drain``                 the drain starts, runs or signals done
========================  ============================  ==============================================

In release 1.1 the weight gate opens only for an atom in range at the head of
the input buffer, since an atom out of range is popped without reaching the
weight unit.

Each enable is ORed with the inverted core reset, so the gates are open while
the core is in reset and gated control registers see their reset. The test
enable of these coarse gates is driven by ``test_mode``, which opens them in
test. The enable gates that synthesis infers get their test enable from
``scan_en`` in the scan stage of the layout flow, so they open in shift and
follow their enables in capture (``test_mode`` high, ``scan_en`` low), because
the registers behind them no longer hold their value by a multiplexer. Both
clock pins of a grid macro hang on its bank's gate. The table gate also opens
for a pending table request, so the table can be loaded at boot with the rest
of the engine gated. The step controller, the input buffer, the core side of
the crossings and the reset synchronizer run on the free-running ``core_clk``,
and the fab domain has no coarse gate. With no atom arriving, these are the
only registers that keep a running clock.

The tensor unit has one gate, not one for each half. ``cse_tensor`` has a
single clock input, which both halves, the forming pipeline and the issue
window share, so a coarse gate can only switch them together. The rows of
each half load only on their own write enables, and synthesis infers an
enable gate for them, so a half that is not being written takes no clock on
its rows in any case.

Standard-cell idle power at the typical corner must stay at or below 15% of the
power under the sustained workload. The workload figure takes its activity
from the workload run and the idle figure from the idle run of the testbench.

Scan
----

Every flop except the two asynchronous flops of the reset synchronizer is a
scan flop, swapped in after the floorplan, on one of 16 chains of equal length
(within one flop). The chains are stitched by placement after the first
global placement, so the RTL ties ``scan_out`` low. Where a chain passes between
``fab_clk`` and ``core_clk`` flops it goes through a lockup latch. Neither a
chain nor its fab part ends on the first stage of a synchronizer, because a
first stage may feed only flops of its own clock, not a port or a latch. ``test_mode`` hands ``core_rst_n``
straight to the core, bypassing the synchronizer, and opens the coarse clock
gates, and ``scan_en`` opens the gates that synthesis inferred, so in shift
every flop is clocked. Shift runs at 100 MHz.

Floorplan
---------

Data flows west to east, from the particle port past the table macro, the
tensor unit, the lanes and the route to the bank group and the drain at the
grid port. The outline, the macro placement, the bank channels, the pins and
the power grid are derived in *Floorplan and power grid*.

Changes after the review
------------------------

The design was reviewed as described in *Design review*. The RTL and the
layout flow then changed it in six places, each described in its own section
above. These changes were reviewed in the same way, and the findings are rows
12 to 15 of the review table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - Each lane registers its operands ahead of its two multiply stages, so
       a product leaves the lane three cycles after its input.
     - The first placement missed ``core_clk`` by 44 ps in the lanes, whose
       multipliers started from the half select and a broadcast to six lanes.
   * - The issue window holds a copy of the z weights.
     - Same path. The lane operands now come from registers.
   * - Each bank holds its forwarding selects in four copies.
     - The first placement missed ``core_clk`` by 18.7 ps in the bank adders,
       where one select register drove 64 gates through two buffer levels.
   * - The tensor unit has one clock gate instead of one for each half.
     - The unit has one clock, and synthesis gates the rows of each half on
       their write enables.
   * - A TABLE access that a core reset meets ends with ERROR, and the core
       serves a table request only after it has seen the request low since
       its reset.
     - A request held across a core reset was otherwise served after the
       reset, or, while ``core_rst_n`` stayed low, held the bus without limit.
   * - The enable gates that synthesis infers take their test enable from
       ``scan_en``, the coarse gates from ``test_mode``.
     - Synthesis ties the inferred gates' test enable low, so no flop behind
       them shifted. On ``scan_en`` they still follow their enables in
       capture, where the netlist and the RTL agree.

Changes after the second review
-------------------------------

A second review of the plan, from the requirements alone, found six cases,
which are rows 16 to 21 of the review table. Three of them changed the RTL
after the freeze, and each is described in its own section above. A test
added with them found a fourth change.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The footprint start is ``floor(p) - 2``, and the core never reads
       ``ORIGIN``.
     - Positions arrive relative to the brick origin, and subtracting it
       again displaced every footprint of a brick whose origin is not a
       multiple of the brick size.
   * - The new output ``grid_first`` marks word 0 of each brick.
     - After a drain cut short by a core reset, the mesh block could not find
       the start of the next brick.
   * - ``CTRL.discard`` makes the re-enabled core drop transfers through the
       next marker, and enabling needs enable seen high in two core cycles
       running.
     - After a core reset in mid-step, the rest of the step still waiting at
       the import block was taken and drained as if the step were whole.
   * - The step's count and tag held for the done event have no reset.
     - A core reset just after the last grid word cleared them while the fab
       domain was taking the event, which was then reported with a count and
       tag of 0. The reset sweep of the testbench found it.

Changes after the third review
------------------------------

A review of the changes made after the freeze, from the requirements and this
specification, found five cases, which are rows 22 to 26 of the review table.
Four of them changed the RTL, and a fifth made the integration notes give one
recovery rule after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - ``CTRL.discard`` is a four-phase request that the core takes while
       disabled and empty, with enable held low at the core until then, and
       ``STATUS.discarding`` shows it.
     - Read only at enabling, the bit was lost when a later write cleared it
       before the core became enabled, or when its synchronizer resolved a
       cycle after the enable's.
   * - ``atom_ready`` is low while a marker waits in the input buffer.
     - A core reset during a marker's drain dropped the transfer of the next
       step that waited behind it, so that step drained one atom short, or
       one step's done event vanished.
   * - Done and core reset events retire only after the whole handshake, and
       a fab reset mark makes the core raise them again.
     - A fab reset just after the fab side had acknowledged an event cleared
       ``IRQ.done`` or ``IRQ.core_reset``, and the core had already let the
       event go.
   * - Each enable level is held until the core's idle answer matches it, and
       the settle count of ``STATUS.idle`` is gone.
     - The count covered the round trip of enable only at the nominal clock
       periods. With ``core_clk`` slower, a TABLE write could pass on an idle
       reading from before the core saw a short enable pulse, and meet the
       weight unit on the table's single port.

RTL freeze
----------

The RTL is frozen from the commit named in *Release notes*, section
"Release 1.0". At the
freeze the synthesized netlist had 36,754 cells with 6,008 um2 of standard
cells, which with the nine macros filled 54.5% of the frozen core. After the
changes of the second review it had 36,813 cells with 6,011 um2, which fill
54.5%. After those of the third review sign-off's size check counts 36,795
synthesized cells (synthesis reports 36,838 with 6,021 um2 of standard cells,
54.6%). The outline
was fixed from the first netlist and stays as *Floorplan and power grid*
derives it. A change to the RTL after the freeze needs a reason from a report,
a review or a failing test, and the line and branch coverage of the testbench
now runs in continuous integration.

Release 1.1
-----------

Release 1.0 relies on the import block to keep every footprint inside the
brick. When it does not, for example because the import block works with a
wrong brick origin, the footprint start keeps only its low bits and the charge
lands on the far faces of the brick. The brick is still drained and reported
as whole, and nothing at the ports or in a register shows the fault. Release
1.1 adds a range guard that drops such atoms and reports them. Ports, timing,
the other registers and the figures fixed by the RTL stay as in release 1.0,
and the overlapping-atom run must still take 4,977 cycles. The cell counts
given on this page are those of release 1.0.

Function
~~~~~~~~

The range rule, with worked examples, is given in *Arithmetic and unit
boundaries*, section "Distances and table index", and what the ports and
registers show in *Acamar-CSE interface*. The guard works in three places.

* ``cse_atom_in`` forms a range flag for each atom as it writes it into
  either entry of the input buffer, from all eight integer bits of each axis.
  A flagged atom at the head is popped in one core cycle without being
  offered to the weight unit, and a one-cycle drop pulse goes to
  ``cse_ctrl``.
  ``atom_ready`` follows the rules of release 1.0. Spread atoms keep their
  rate of one every 18 cycles at 12 lanes, and a dropped atom costs at most
  one cycle.
* ``cse_ctrl`` counts the drops of the current step in a running count that
  saturates at 65535. A core reset and the pop of the step's marker clear it,
  as they clear the step count. Drops while ``CTRL.discard`` is at work are
  not counted. At the done event the count is held in ``done_drops`` beside
  the step count and last tag, with no reset, and it crosses to the fab
  domain with them as data qualified by the done handshake, so no
  synchronizer is added.
* ``cse_ahb`` loads ``DROP_COUNT`` (0x018) from ``done_drops`` with the done
  event, as it loads ``ATOM_COUNT``, and sets ``IRQ.range`` (bit 2) when the
  count is not zero. ``irq_done`` takes the new bit with the other two.

How the release is made
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is a functional ECO on the routed 1.0 database. ``rtl/``,
``constraints/`` and the layout scripts of release 1.0 stay as released, so
make still rebuilds and signs off the 1.0 database, and the 1.0 views and
figures can be rebuilt from its commit (9abaa37). The changes to the RTL, the model, the
testbench and the cases are kept as patches (``eco/rtl.patch``,
``eco/model.patch``, ``eco/tb.patch`` and ``eco/cases.patch``), and ``make
eco-src`` applies them to a copy of the sources in ``build/eco/src``. Every
result of release 1.1 is built from that copy. The ECO runs these steps, and
the letters name the rows of *Design review* that each one answers.

#. The patched RTL is synthesized by the synthesis script of release 1.0,
   unchanged, so the two netlists differ only where the function does.
#. The endpoints of the ECO are every register, clock-gate enable and output
   port whose function differs between the 1.0 and the 1.1 netlist, and the
   fan-in cone of each is copied from the 1.1 netlist (F). Registers alone are
   not enough. ``ahb_hrdata``, ``ahb_hresp`` and ``ahb_hreadyout`` are decoded
   from the address without a register, and the enable of the weight unit's
   inferred gate depends on whether the head atom is offered.
#. Cells that then drive nothing, such as the 1.0 logic of the next state of
   ``irq_done`` and the old pop and valid logic of the input buffer, are
   removed, and their names are written to a list (H).
#. 1.1 synthesis numbers some clock gates anew, so a name can stand for one
   gate in 1.0 and another in 1.1, which equivalence would pair. A released
   gate whose registers all sit behind one 1.1 gate of a name that no
   released gate holds takes that name (three gates of the AHB unit).
#. The new cells are placed with every start cell locked.
#. Each new flop hangs on a clock leaf whose gate is open in every cycle in
   which the flop must load (G). The range flags, the running drop count and
   ``IRQ.range`` go on free-running leaves with their enables in the D logic,
   because the gates near them open only for a spread atom, a marker's pop, a
   done event or a fab reset, and a step of drops alone, or a W1C of bit 2
   alone, would give them no edge. ``done_drops`` sits beside the held step
   count and ``DROP_COUNT`` beside ``ATOM_COUNT``, which load on the same
   events, each group of them behind a copy of the released gate on the same
   clock, enable and test enable nets. The released gate alone would drive
   twice its sinks, at a clock slew far over the limit.
#. The range flags load from ``atom_data`` at the port, so they are port
   registers under the particle input's budget and the port-register skew
   check. 1.0 synthesis removed the upper integer bits of both entries (13 bits
   in each), which had no load. Rather than store them again, the guard keeps
   one flag for each entry (J).
#. The new flops become scan flops and are stitched so that the 16 chains stay
   within one flop of each other, with fab flops only in chains that already
   have a fab part, so no lockup latch is added (I). A flop goes only
   between two flops of its own clock, so no segment changes its ends. The
   new flops sit together near their units, so the stripe boundaries of the
   1.0 stitching move, each by as many flops as the stripes on its west side
   hold over the mean, which moves about 250 flops to a neighbouring
   chain without moving any cell. Scan connections are not frozen, and the
   rules of section "Scan" still hold.
#. The touched nets are routed incrementally, in detail too, and only what
   the ECO touched is then repaired on extracted wires. Start cells cannot
   be sized and untouched nets cannot be buffered, except the data net of an
   untouched path into a hold miss. The rows are filled, and the 1.1
   database, GDS, SPEF and views are written.

The ECO has its own sign-off configuration in ``signoff/``. It includes the
same locked limits as release 1.0 and sets its own goals on the figures of
the ECO (cells added, cells moved and nets rerouted). Its ``[frozen]`` table
compares the 1.1 layout with the 1.0 final database: the placement of the
start cells, the ports, pins and pin order, the outline, and the clock tree
apart from the new sinks. The removed cells, the new registers and gates and
the renamed gates with the cells that they clock are listed under
``except`` with their reason, and a goal bounds ``cells_removed`` at the
length of the removed cells' list with the renamed gates (H). Its list of unread inputs no longer holds the upper integer bits of
``atom_data``, which the guard reads. The function checks run the 1.1
testbench, coverage and mutants on the patched copy, prove the ECO netlist
equal to the netlist synthesized from the 1.1 RTL and to the 1.1 RTL itself,
and simulate the ECO netlist at gate level (F). The ECO stage stops when
two chains differ by more than one flop, and the gated-flop check, the scan
shift of all 16 chains and the port-register skew check run on the 1.1
layout. ``make signoff`` builds
release 1.0, then the ECO, and runs the sign-off command on both
configurations, and both must pass. *Verification plan*, section "Release
1.1", lists the runs.

Release 1.2
-----------

Release 1.1 showed that every change so far needs new base layers, because
the layout held no spare cells. Release 1.2 adds groups of spare cells, so
that a later fix can be made in metal alone. It changes no function: the RTL,
testbench, cases and register map are those of 1.1, built from the same
patched copy, and the four patches of 1.1 are applied by name. A later
release keeps its patches in a folder of its own, applied to a copy of the
1.1 sources, so it can never change how 1.1 is built (row M of *Design
review*).

Release 1.2 is made like 1.1, as a stage on the final database of the release
before it (``spares/layout.tcl``). The stage removes the fill, locks every
start cell, places the spare groups into free sites with only the new cells
legalized, ties their inputs low, hangs each spare flop on a gated clock leaf
of its own domain, stitches the flops into the chains without moving a
released flop to another chain (K, N), routes and repairs only the nets it
touched, fills again and writes the 1.2 database, GDS, SPEF and views. No
start cell moves, changes size or is removed. *Floorplan and power grid*,
section "Spare cells", describes the groups (L) and how a metal-only fix uses
them.

Its sign-off configuration, ``signoff/acamar_cse_spares.toml``, includes the
same locked limits. Its ``[frozen]`` table compares the 1.2 layout with the
final 1.1 database (placement, ports, pins, pin order, outline, and the clock
tree apart from the spare flops as new sinks), its goals hold cells moved,
resized and removed at 0 and bound the cells added and nets rerouted, and its
equivalence checks compare the 1.2 netlist with the 1.1 netlist and with the
1.1 RTL. The register check against the 1.1 netlist leaves the spare flops
undecided, since they have no counterpart there, and *Verification plan*,
section "Release 1.2", gives the checks that stand in. ``make signoff``
builds the three releases and signs off all three configurations.

Release 1.3
-----------

Release 1.1 lets ``IRQ.range`` drive ``irq_done`` whenever
``CTRL.irq_enable`` is set. A driver written for release 1.0 clears only
``IRQ.done``, so on 1.1 and 1.2, once a step has dropped an atom, ``irq_done``
stays high after every clear and the interrupt comes back at once. Release
1.3 adds an enable for that term and makes it in metal alone, on the final
1.2 database, with the spare cells of 1.2.

* ``CTRL`` bit 3, ``range_irq_enable``, is read and written like the other
  ``CTRL`` bits. It resets to 0 with a fab reset and is kept through a core
  reset.
* ``irq_done`` is high while ``CTRL.irq_enable`` is set together with
  ``IRQ.done``, ``IRQ.core_reset``, or ``IRQ.range`` with bit 3 set, one fab
  cycle after them as before.
* ``IRQ.range`` and ``DROP_COUNT`` are set and cleared exactly as in 1.1
  whatever bit 3 holds, so software that polls sees every drop.

A 1.0 driver writes 0 to bit 3 and gets the interrupt behaviour of 1.0. A
1.1 driver sets bit 3 to keep its range interrupt. Drivers write ``CTRL``
whole from their own copy (row S of *Design review*). *Acamar-CSE
integration notes of release 1.3* gives the reasons.

The patches of 1.3 and its layout scripts live in ``eco/release-1.3/``
(row R), and make applies the patches in name order to a copy of the 1.1
sources in ``build/metal/src``, so 1.0, 1.1 and 1.2 build as before. The
patched RTL is synthesized by the release 1.0 script. Its netlist is the
equivalence reference and shows the gates that the fix must match.

The metal stage starts from the final 1.2 database with its fill and places,
removes, resizes and legalizes nothing.

#. ``connect.tcl`` finds the logic that it joins by query from the registers
   of the RTL: the ``CTRL`` write decode and its inverse at the hold gate of
   ``CTRL.irq_enable``, the fab reset and the ``IRQ.range`` input of the gate
   that forms ``irq_done``'s next state, the buffered ``ahb_hwdata[3]``, the
   read data of bit 3 ahead of its output buffer, the register read strobe at
   read data bit 2, and the ``CTRL`` address decode that ``CTRL.discard``'s
   read term takes.
#. It takes the free spares nearest that logic. The fab spare flop of the AHB
   group holds the bit, and its clock pin moves to the free-running
   ``fab_clk`` leaf of the ``CTRL`` flops while its scan link stays. An
   inverter recovers the bit from ``QN``, an OAI22 and a NOR2 form its next
   state (hold, write, fab reset), a NAND2 gates ``IRQ.range`` into
   ``irq_done``'s next state, and a NOR2, an AOI22 and an inverter add the
   bit to read data bit 3 while ``CTRL`` is read. A spare whose tie wiring
   passes M7 is left, since trimming it would cut below M7.
#. Nets that only lost pins (the two tie nets, the gated leaf that the flop
   left and ``IRQ.range``'s output) keep their wiring, trimmed of the branches
   to those pins (``wiring.py trim``). The 17 nets that gained pins lose their
   wiring and are routed again in a scratch design in which every other net
   is held as special wiring, the clock leaf on M5 and M6 and the rest on M2
   to M6 (``reroute.tcl``), and their new wiring is spliced back
   (``wiring.py splice``). M7 and its vias stay exactly as in 1.2, so the
   1.3 abstract has the pins and M7 obstructions of 1.2 (row P).
#. ``finish.tcl`` checks the result, extracts it and writes the 1.3 database,
   GDS, SPEF and netlist, and ``wiring.py layers`` lists the layers that
   differ from 1.2, the masks that a 1.3 wafer needs.

The stage needed no hold repair, since the moved flop's scan links kept 22.5
ps and more of hold slack at the fast corner (run record 14). Had it needed any, only the
spare hold buffers, the spare buffers and detours were allowed.

Its sign-off configuration, ``signoff/acamar_cse_metal.toml``, includes the
same locked limits. Its ``[frozen]`` table compares the 1.3 layout with the
final 1.2 database: base layers (every cell, fill too, in its place),
ports, pins, pin order, outline, the clock tree apart from the moved spare
flop, and the layers V6 to M9 unchanged. Its goals hold cells added, removed,
moved and resized at 0 and bound the nets rerouted. Equivalence compares the
1.3 netlist with the netlist synthesized from the 1.3 RTL, and the RTL check
with the 1.3 RTL. The register check meets the 31 spare flops that 1.3 leaves
as it met the 32 of 1.2 (row O), and *Verification plan*, section "Release
1.3", gives the checks that stand in. ``make signoff`` builds the four
releases and signs off all four configurations.

Release 2.0
-----------

Release 2.0 is a 1.2 GHz grade of release 1.3 for chips whose import and
mesh blocks run ``core_clk`` at 833 ps, so that an atom takes 15 ns instead
of 18 ns. It has the function, registers and ports of 1.3 and the outline,
pins and pin order of the 1.0 GHz part, and it is laid out anew from
synthesis. Releases 1.0 to 1.3 stay as they are and build as before.

* Clocks, modes and port prefixes are those of 1.0: ``core_clk`` at 833 ps
  with 30 ps setup and 8 ps hold uncertainty, ``fab_clk`` at 2500 ps and
  ``shift`` at 10 ns. The port budgets keep their absolute values, so 433 ps
  of the particle port's period and 333 ps of the grid port's lie inside the
  block. The paths that force ``atom_ready`` low, and ``grid_valid``,
  ``grid_first`` and ``grid_last`` low, in the cycle in which ``core_rst_n``
  falls are bounded at 433 and 333 ps accordingly, since the neighbour's
  budget does not shrink with the period (row V of *Design review*).
* Throughput stays 18 cycles an atom, and the die area, the pins and the
  limits of the own checks stay those of 1.0.

The grade's sources are a copy of the 1.3 sources with the patches of
``grade/rtl/`` applied in name order, in ``build/grade/src``. Its
constraints, synthesis script and layout scripts take the place of the
released ones in the copy:

#. ``10-drain-handshake.patch`` (row T). The drain shows ``grid_data`` from
   one of two prepared output slots and refills the other from the FIFO
   whenever it is free. ``grid_ready`` only selects between prepared next
   states of one-bit registers (the slot select ``shown``, kept in eight
   copies, one for each byte of ``grid_data``, and ``spare_valid``) and of
   the credit count, and feeds no clock gate enable and no wide register
   enable. The FIFO's read pointer and occupancy, and the count of words
   fetched, follow the slots; the released output register ``grid_data``
   is gone.
#. ``20-atom-in-handshake.patch`` (row T). The skid buffer's two entries take
   the port's data whenever they are free, so ``atom_valid`` only selects
   between the two next values of the count. The 1.1 range flag is decoded
   from the head entry, one stage after the port, in place of the flags that
   1.1 formed as each entry was written.
#. ``30-spares.patch``. A spare wrapper, ``cse_spares``, holds 33 groups of
   18 kit cells (594 cells) with two flops each, among them the AHB group,
   whose flops run on ``fab_clk`` behind a group clock gate whose enable is
   tied high. Synthesis keeps every cell and tie net of the wrapper, and
   placement puts each group into its place of the 1.2 grid after global
   placement, so that a later metal fix of the grade has spares in both
   clock domains, and sign-off's register check meets spare flops that the
   RTL holds.

#. ``40-table-host-idle.patch`` (row Y). The core serves a TABLE access
   only while it reports itself idle. A core reset that falls just before
   the fab side takes a TABLE access leaves the fab side's view of the
   core's idle state stale for up to three ``fab_clk`` edges, so the fab
   side takes the access and raises its request on the edge at which it
   first sees the reset. At 833 ps a core reset of four cycles has ended
   and been released about 5 ns after it fell, so the core could arm its
   host port in its first cycle out of reset, with the request still low in
   its synchronizer, and serve the request in the next, during the clear of
   the banks that follows the reset. The request now waits for the core to
   be idle, which it is not before the clear ends about 107 ns later, and by
   then the fab side has answered the access with ERROR and dropped it.
#. ``50-held-core-reset.patch``. The fab side reads the core's reset state
   from a copy that the reset synchronizer releases two core edges after
   the core's own reset, through two more stages with the same asynchronous
   clear. The state crosses through a synchronizer that can resolve a cycle
   late, so the fab side sees a reset for certain only if the state stays
   low across two fab edges, 5 ns. A reset of four core cycles keeps the
   core's own reset low for 4.2 to 5.0 ns at 833 ps, and the bench's
   ``reset_table`` run with late synchronizers found accesses that the fab
   side, having missed the reset, ended only by the core reset event after
   9 wait states. The held copy stays low for 5.8 ns or more.

Each change keeps every port's behaviour as the locked bench sees it, and
the bench passes on each. The changes were made for the port paths, which are
logic-bound: at placement before them, ``atom_valid`` reached the skid
buffer in 282 ps and ``atom_data[23]`` the range flag in 270 ps, and after
them the worst port paths take 108 and 58 ps (run record 16). The registers
that the patches add or remove stand in the grade's RTL as written, so
equivalence compares the netlist with that RTL register for register and no
register is listed as retimed.

Synthesis takes LVT as the base threshold, with SLVT where a path needs it
and the RVT clock gate kept as the only one. The layout holds the outline,
macro places, pins (copied, shape and layer, from the 1.3 abstract) and pin
order of the 1.0 GHz part, places at a target density of 0.67 for the larger
netlist, and keeps via windows free of M7 over every M6 supply strap: 0.864
um wide at an 8.64 um pitch along each strap, 768 in all, so that a chip can
place its supply vias whatever the grade's routing (row U). The abstract is
written with those windows open. The grade's scan script gives the reset
synchronizer's flops, which stay off the chains, a clock domain, so the fab
flop that takes the held core reset counts as a synchronizer's first stage
and never ends a chain's fab segment, where it would feed the lockup latch.

The grid macro's behavioural model in the grade is a copy of the released
one that compares the times of a read and a write in real time. The released
model compared them by ``$time``, in whole nanoseconds of its time unit, so
at 833 ps two edges one period apart could round to the same nanosecond and
read as one edge, which gave X for a read whose address the previous edge
had written. At the 1 ns period of releases 1.0 to 1.3 two edges never round
to one nanosecond, so their model and results stand.

The grade's testbench is the 1.3 bench with the patches of ``grade/tb/``,
applied to the copy after those of ``grade/rtl/``. They make every figure
that the bench held for a 1 ns core period follow the period that a run is
given, and change nothing else, so the patched bench at 1 ns prints the same
logs as the 1.3 bench (``make grade-bench-compare``):

#. ``10-nominal-period.patch``. A stretch at another period (the enable
   pulses at two periods, the fab resets and discards at 10 ns, the
   restored table entry) returns to the run's own period, not to 1 ns.
#. ``20-enable-pulse-phases.patch``. The enable pulse sweep of the ``ahb``
   run asks for ``fab_clk`` phases of 0.1 to 0.94 of half a core period,
   which is 0.05 to 0.47 ns at 1 ns. The bench measures a phase modulo half
   a period, so the released phases up to 0.47 ns could not be met below a
   0.94 ns period.
#. ``30-done-window.patch``. The windows for a done event that a core reset
   after the last grid word loses or keeps are computed from the rule of
   *Acamar-CSE interface*, section "Windows between the clocks", and the
   sweep reaches one cycle past the late bound, cycle 10 at 833 ps.
#. ``40-table-timing.patch``. The bound on a data phase's wait states and
   the steps of the core reset sweep against a TABLE access follow the
   same section's rules.
#. ``50-reset-table.patch``. A new run, ``reset_table``, places the fall of
   a four-cycle core reset in every gap between the rising edges of both
   clocks, from three fab cycles before a TABLE write and a TABLE read to
   four after, and judges each access's response and effect and the table
   master check. It needs the bench's white-box checks, so ``make
   grade-bench`` runs it and sign-off's bench does not.
#. ``60-kit-cells.patch`` and ``70-reset-x-period.patch``. The bench script
   gives the simulator every kit model file that defines a cell of the
   RTL, so the project bench runs on the grade's RTL with its spare
   wrapper, and both four-state reset runs take the period of the grade's
   design description.

The grade is signed off by ``signoff/acamar_cse_1200mhz.toml``, which
includes the locked limits of the grade and holds ``ports``, ``pins``,
``pin_order`` and ``outline`` frozen against the final 1.3 layout. Its
hand-off views are in ``views/release-2.0/`` with the list of via windows.
*Integration notes of release 2.0* give what carries over from the 1.0 GHz
part and what does not.

Release 2.1
-----------

Release 2.1 is the RTL of release 2.0 with three more patches of
``grade/rtl/``, laid out once at 1.2 GHz with the outline, pins and pin
order of 1.3 and 2.0, and signed off twice: at 1.2 GHz with the grade's
limits and at 1.0 GHz with the limits and constraints of the 1.0 GHz part.
One layout thus serves both grades, and the 1.0 GHz part takes patch 40 of
release 2.0 with it, so that in both a TABLE access that a core reset ends
with ERROR is never served after the reset. Its hand-off views are in
``views/release-2.1/``.

#. ``60-enable-after-core-reset.patch``. When the fab domain takes a core
   reset event while ``CTRL.enable`` is 1, it holds the enable level low
   until software writes ``CTRL.enable`` 0, and the core counts enable as
   seen low only once the handshake of that event has finished (section
   "Step sequencing"). Before, a high level that the fab domain held back
   while the core finished its last atoms went out once the core was idle
   after the clear, and the core enabled itself from it.
#. ``70-discard-clears-banks.patch``. The core clears the banks when it
   takes a discard request while they hold atoms spread since the last
   drain or clear, so a discard drops the whole step. Before, the atoms of
   the step spread before the core was disabled stayed in the banks and
   were drained with the next step.
#. ``80-table-port-from-registers.patch``. The table's host request no
   longer takes the reset synchronizer's output, whose clear is
   asynchronous, so the table macro's control and address pins are driven
   from registers alone and a TABLE write that a core reset meets lands
   whole at its own address or not at all (section "Resets").

The bench patches of ``grade/tb/`` add the tests ``reset_enable`` and
``discard_partial``, which fail on the RTL of 2.0 and of 1.3 and run after
``reset_core`` and ``cut_step`` in their runs, and correct ``reset_table``
for patch 80 (*Verification plan*, section "Release 2.1").

Figures fixed by the RTL
------------------------

These figures follow from the RTL at 12 lanes. They were counted from the
code and measured in a throwaway simulation (not kept in the repository) of a
lone atom and of a step with no atom.

=============================================  ===============================
Figure                                         Value
=============================================  ===============================
``T``, first forming cycle of a lone atom      25
``L``, first issue-window cycle of a lone      49
atom
Transfer of a lone atom to its first lookup    2 cycles (taken at the end of
                                               cycle ``a``, first lookup in
                                               ``a+2``)
Drain issue to FIFO                            5 cycles (issued in cycle
                                               ``D``, in the FIFO from
                                               ``D+5``, on the port from
                                               ``D+6``)
Marker at the head of the buffer to the first  8 cycles (marker taken at
grid word, with the engine empty               the end of cycle ``a``, first
                                               word on the port in cycle
                                               ``a+9``)
Last grid word to done request                 3 cycles (last word taken at the
                                               end of cycle ``G``, request high
                                               from ``G+3``)
=============================================  ===============================
