Acamar-CSE interface
====================

The engine takes atoms on a particle input at the west edge and returns the
brick on a grid output at the east edge, both on ``core_clk``. Software reaches
the table, the origin and the status through a 32-bit AHB-Lite slave on
``fab_clk`` at the south edge, which also drives the done interrupt. Clock,
reset and scan ports sit at the north edge, except ``fab_clk`` and
``fab_rst_n``, which sit with the AHB port. The number formats of the data
fields are those of *Arithmetic and unit boundaries*.

The page describes release 2.1, which serves both grades, the 1.0 GHz part
(``core_clk`` at 1 ns) and the 1.2 GHz grade (833 ps), with the same ports.
Release 1.1 added a range guard at the particle input with one register and
one interrupt bit, and release 1.3 one control bit. Where an earlier release
behaves differently in a way that software sees, the text names the release
and says what it does. Section "Windows between the clocks" gives every
window between the two clocks at both periods.

Ports
-----

=================  ====  =====  ==============  =====
Port               Dir   Width  Clock           Edge
=================  ====  =====  ==============  =====
``core_clk``       in    1      clock           north
``core_rst_n``     in    1      asynchronous    north
``test_mode``      in    1      static          north
``scan_en``        in    1      static          north
``scan_in``        in    16     shift           north
``scan_out``       out   16     shift           north
``atom_valid``     in    1      ``core_clk``    west
``atom_ready``     out   1      ``core_clk``    west
``atom_data``      in    96     ``core_clk``    west
``atom_step_end``  in    1      ``core_clk``    west
``grid_valid``     out   1      ``core_clk``    east
``grid_ready``     in    1      ``core_clk``    east
``grid_data``      out   64     ``core_clk``    east
``grid_last``      out   1      ``core_clk``    east
``grid_first``     out   1      ``core_clk``    east
``fab_clk``        in    1      clock           south
``fab_rst_n``      in    1      ``fab_clk``     south
``ahb_hsel``       in    1      ``fab_clk``     south
``ahb_haddr``      in    12     ``fab_clk``     south
``ahb_htrans``     in    2      ``fab_clk``     south
``ahb_hwrite``     in    1      ``fab_clk``     south
``ahb_hsize``      in    3      ``fab_clk``     south
``ahb_hwdata``     in    32     ``fab_clk``     south
``ahb_hready``     in    1      ``fab_clk``     south
``ahb_hrdata``     out   32     ``fab_clk``     south
``ahb_hreadyout``  out   1      ``fab_clk``     south
``ahb_hresp``      out   1      ``fab_clk``     south
``irq_done``       out   1      ``fab_clk``     south
=================  ====  =====  ==============  =====

The timing budget of every port, in both modes, is given in *Timing
constraints*, section "Port budgets". ``core_rst_n`` asserts at any time, so
its paths carry a bound instead of a budget. ``fab_rst_n`` is the bus reset,
released synchronously to ``fab_clk``. ``test_mode`` and ``scan_en`` are 0 in
functional operation. ``scan_out`` is tied low in the RTL and is driven by the
chains once they are stitched. The block has no ``ahb_hburst`` or
``ahb_hprot``, which an AHB-Lite slave may ignore.

After a reset, ``atom_ready``, ``grid_valid``, ``ahb_hreadyout``, ``ahb_hresp``
and ``irq_done`` are never unknown. ``grid_data``, ``grid_last`` and
``grid_first`` are defined while ``grid_valid`` is high, and ``ahb_hrdata`` in the last cycle of a read
answered OKAY.

Particle input
--------------

An atom is one transfer with ``atom_step_end`` low.

=========  ==========  ========================================
Bits       Field       Format
=========  ==========  ========================================
95:88      ``tag``     8 bits, reported back in ``LAST_TAG``
87:72      ``charge``  signed integer
71:48      ``z``       unsigned 8.16 grid units from the brick
                       origin
47:24      ``y``       as ``z``
23:0       ``x``       as ``z``
=========  ==========  ========================================

A transfer with ``atom_step_end`` high is the end-of-step marker. It carries no
atom, and ``atom_data`` is ignored with it.

Positions are already relative to the brick origin, so ``ORIGIN`` takes no
part in addressing. For example, an atom at x = 5.25 spreads onto x = 3 to 8
whatever ``ORIGIN.ox`` holds.

An atom is in range when its footprint lies inside the brick on every axis.
That holds when the integer part of the position (bits 23:16 of the axis
field) is 2 to 12 on x and y and 2 to 4 on z, so that the footprint start of
*Arithmetic and unit boundaries*, section "Distances and table index", is 0
to 10 and 0 to 2. The fraction plays no part.

Release 1.0 relies on the import block to send only atoms in range and does
not check them. The footprint start keeps only its low bits, so an atom out
of range is spread with its footprint wrapped onto the far faces of the
brick, and nothing at the ports or in a register shows it.

New in release 1.1, an atom out of range is dropped. It is taken at the port
under the same handshake rules as any other transfer and then leaves the
input buffer in one core cycle without being spread. It reaches no bank, is
not counted in ``ATOM_COUNT`` and does not change ``LAST_TAG``. It is counted
in ``DROP_COUNT``, and the done event of its step sets ``IRQ.range``.
Spread atoms keep their rate of one every 18 cycles at 12 lanes. A marker is
never a range drop, whatever ``atom_data`` holds with it, and neither is an
atom that ``CTRL.discard`` drops. *Arithmetic and unit boundaries*, section
"Distances and table index", works the rule through three examples.

The handshake follows the usual valid and ready rules:

* A transfer takes place on a ``core_clk`` edge at which ``atom_valid`` and
  ``atom_ready`` are both high.
* Once ``atom_valid`` is high, the sender holds it, ``atom_data`` and
  ``atom_step_end`` unchanged until the transfer.
* The sender must not wait for ``atom_ready`` before raising ``atom_valid``.
  ``atom_ready`` does not depend on ``atom_valid`` within a cycle.
* ``atom_ready`` is low while the core is in reset, while it is disabled,
  while its two-entry input buffer is full and while an end-of-step marker
  waits in that buffer, so no transfer is ever taken behind a marker.
* Transfers are processed in the order they are taken.

Grid output
-----------

Each step ends in one brick of 1,024 words. Word ``k`` is column ``(x, y)``,
z word ``w``, with ``k = 64x + 4y + w``, so ``w`` changes fastest.

=========  ==========================================================
Bits       Content
=========  ==========================================================
63:32      point ``(x, y, 2w+1)``, 32-bit two's complement with 10
           fraction bits
31:0       point ``(x, y, 2w)``, same format
=========  ==========================================================

=====  =====  =====  ====================
k      x      y      z of low, high half
=====  =====  =====  ====================
0      0      0      0, 1
1      0      0      2, 3
4      0      1      0, 1
64     1      0      0, 1
1023   15     15     6, 7
=====  =====  =====  ====================

``grid_first`` is high with word 0 and ``grid_last`` with word 1023, and both
are low with all other words and in every cycle in which ``grid_valid`` is
low. A brick runs from a word with ``grid_first`` to
the next word with ``grid_last``. The receiver must drop any unfinished brick
and start its word count again when it takes a word with ``grid_first``, so a
brick that a core reset cut short never merges with the next one. The rules
of the handshake are these:

* A transfer takes place on a ``core_clk`` edge at which ``grid_valid`` and
  ``grid_ready`` are both high.
* Once ``grid_valid`` is high, the block holds it, ``grid_data`` and
  ``grid_last`` and ``grid_first`` unchanged until the transfer. A core reset
  is the one exception. It drops ``grid_valid`` at once, and the brick ends
  without ``grid_last``.
* ``grid_valid`` does not depend on ``grid_ready`` within a cycle. The
  receiver may hold ``grid_ready`` low at any time for any length, and no word
  is lost.
* With ``grid_ready`` high throughout, the 1,024 words leave in 1,024
  consecutive cycles.

Control port
------------

The slave takes a transfer when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get OKAY with no wait
state and no action. Outside its own data phases the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. An access must be a word
(``ahb_hsize`` = 2) at an address with bits 1:0 clear.

======================  ===========================================================
Access                  Response
======================  ===========================================================
register                OKAY with no wait state. Read data is driven in the data
                        phase.
TABLE                   wait states while the request crosses to the core and the
                        acknowledge returns, then OKAY. Read data is driven in
                        the last cycle.
refused                 ERROR in two cycles, first ``ahb_hreadyout`` low with
                        ``ahb_hresp`` high, then both high.
======================  ===========================================================

Whether an access is refused is decided in the first cycle of its data phase,
from the register values in that cycle. A write in the transfer just before
therefore counts. For example, a write that sets ``CTRL.enable`` followed at
once by a TABLE write makes the TABLE write take ERROR.

===================  ==============================================================
Refused access       Condition
===================  ==============================================================
TABLE read or write  ``CTRL.enable`` is 1, ``STATUS.idle`` is 0, or
                     ``STATUS.core_in_reset`` is 1
ORIGIN write         ``CTRL.enable`` is 1 or ``STATUS.idle`` is 0
unmapped offset      any offset outside the register map, such as 0x01C, 0x0FC
                     or 0x200. Release 1.0 also refuses 0x018, which release
                     1.1 maps to ``DROP_COUNT``.
size                 ``ahb_hsize`` other than 2
alignment            ``ahb_haddr[1:0]`` not zero
===================  ==============================================================

Writes to read-only registers and to unused bits are ignored with OKAY. Unused
bits read 0.

Registers
---------

========  ==============  ======  =====================  ==========================
Offset    Register        Access  Reset                  Fields
========  ==============  ======  =====================  ==========================
0x000     ``CTRL``        RW      0                      0 ``enable``,
                                                         1 ``irq_enable``,
                                                         2 ``discard``,
                                                         3 ``range_irq_enable``
                                                         (release 1.3)
0x004     ``STATUS``      RO      follows the core       5:0, below
0x008     ``IRQ``         W1C     0                      0 ``done``,
                                                         1 ``core_reset``,
                                                         2 ``range`` (release 1.1)
0x00C     ``ORIGIN``      RW      0                      7:0 ``ox``, 15:8 ``oy``,
                                                         23:16 ``oz``
0x010     ``ATOM_COUNT``  RO      0                      15:0
0x014     ``LAST_TAG``    RO      0                      7:0
0x018     ``DROP_COUNT``  RO      0                      15:0 (release 1.1)
0x100     ``TABLE[64]``   RW      none, kept through     27:14 ``slope``,
to 0x1FC                          both resets            13:0 ``base``
========  ==============  ======  =====================  ==========================

``CTRL.enable`` lets the core take transfers. The core sees it as a level
through a synchronizer, and the core's idle level comes back as the answer.
The fab side holds each new level of enable at the core until the answer shows
that the core has seen it: a high level until idle has fallen, and a low level
until idle has risen again, which the core does only once it is empty. A
``CTRL.enable`` that software sets and clears at once therefore always reaches
the core, and an enable set while the core is still finishing earlier work
reaches it once the core is idle, unless a core reset comes first.

A core reset leaves the core disabled. If ``CTRL.enable`` is 1 on the fab edge
that sets ``IRQ.core_reset``, the fab side holds enable low at the core from
that edge until software writes ``CTRL.enable`` 0. After a core reset the core
is therefore enabled only by a write that changes ``CTRL.enable`` from 0 to 1
on or after that edge. A 1 written before it never enables the core, whether
it had reached the core or was held back. Software that has read
``IRQ.core_reset`` as 1 writes ``CTRL.enable`` 0 and then 1, which serves in
every case.

``CTRL.irq_enable`` lets the ``IRQ`` bits drive ``irq_done``.

``CTRL.range_irq_enable`` is new in release 1.3. It lets ``IRQ.range`` drive
``irq_done`` and changes nothing else: ``IRQ.range`` and ``DROP_COUNT`` are
set and cleared as in 1.1 whatever it holds. A fab reset clears it and a core
reset keeps it. In releases 1.0 to 1.2 bit 3 reads 0 and a write to it is
ignored.

``CTRL.discard`` is a request to the core to drop the current step, with its
atoms already spread and the transfers up to and including the next
end-of-step marker. A write of 1 sets it, a write of 0
leaves it, and it reads 1 until the core has taken the request. Software writes
1 only while ``CTRL.discard`` and ``STATUS.discarding`` read 0. The core takes
the request while it is disabled and empty, and enable is held low at the core
until then, so software may set it in the same write as ``CTRL.enable`` or in
any write before, and later writes of ``CTRL`` cannot lose it. A request that
``CTRL.discard`` still shows after a core reset is taken after the clear. If
the banks hold atoms spread since the last drain or clear when the core takes
the request, it first clears them (``STATUS.clearing``, 128 core cycles), which
drops the atoms of the step that were spread before, and only then takes
transfers, which it drops. The dropped atoms reach no bank and
no count, and the marker starts no drain and raises no done event. The core
then goes on normally with the transfers that follow. Discarding lasts until
that marker, across any clearing and setting of ``CTRL.enable``, and
``STATUS.discarding`` shows it. Only a core reset ends it early. Software sets
the bit when it enables the core again after a core reset that cut a step
short, as *Acamar-CSE integration notes*, section "Bricks cut by a core reset",
describes.

``STATUS`` shows levels of the core through synchronizers, a few fab cycles
behind the core.

=====  =================  =========================================================
Bit    Field              Meaning
=====  =================  =========================================================
0      ``idle``           The core is out of reset, has seen enable low and is
                          disabled, holds no transfer, has nothing in flight and
                          is neither draining nor clearing. It reads 0 while a
                          low enable has not yet reached the core. After a core
                          reset it reads 1 once the core has seen the low level
                          that the fab side holds, even while ``CTRL.enable``
                          still reads 1.
1      ``busy``           The core is out of reset, not clearing, and enabled or
                          not yet empty. Outside a reset and a clear, both bits
                          read 0 only while a change of enable is on its way. In
                          releases 1.0 to 2.0 they also read 0 after a core
                          reset until the core has seen enable low.
2      ``draining``       The brick is being drained.
3      ``clearing``       The banks are being cleared, after a core reset or
                          when the core has taken a discard request with
                          atoms in the banks.
4      ``core_in_reset``  The core is in reset.
5      ``discarding``     The core has taken a discard request and has not yet
                          met the marker that ends it.
=====  =================  =========================================================

``IRQ.done`` is set by each done event, one per drained step. ``IRQ.core_reset``
is set after every core reset, so it is also set after power-up. New in
release 1.1, ``IRQ.range`` is set by a done event whose step dropped at least
one atom, that is, whose ``DROP_COUNT`` is not zero. A done event with no drop
leaves the bit as it was, so it can still be set from an earlier step while
``DROP_COUNT`` reads 0. In release 1.0, bit 2 reads 0 and writes to it are
ignored. Writing 1 to a bit clears it, and writing 0 leaves it, so a write of
0x4 clears ``IRQ.range`` alone. ``irq_done`` is a register, high while
``CTRL.irq_enable`` is set together with ``IRQ.done``, ``IRQ.core_reset`` or
``IRQ.range``. In releases 1.1 and 1.2 ``IRQ.range`` counts whenever it is
set, and from release 1.3 on only while ``CTRL.range_irq_enable`` is set. It
follows them one fab cycle later.

``ORIGIN`` holds the brick origin in grid units on each axis, for software and
the mesh side to read with the brick. Positions arrive relative to it, so the
core never reads it. Writes are refused while the core is enabled or not idle,
so the register always describes the brick in flight.

``ATOM_COUNT`` is the number of atoms spread in the last completed step,
saturating at 65535. ``LAST_TAG`` is the tag of the last atom spread in that
step, or 0 if none was. Both are taken with the done event. In release 1.0
every atom of a step is spread, out of range or not.

``DROP_COUNT`` is new in release 1.1. It holds the number of atoms of the last
completed step that were dropped as out of range, saturating at 65535, and
bits 31:16 read 0. The done event loads it together with ``ATOM_COUNT``, and a
fab reset clears it. A read is answered OKAY with no wait state, and a write
is ignored with OKAY. For a step that is neither cut by a core reset nor
discarded, and in which neither count saturates, ``ATOM_COUNT`` plus
``DROP_COUNT`` is the number of atoms sent. In release 1.0 offset 0x018 is
unmapped, and any access to it takes ERROR.

``TABLE`` entry ``e`` sits at offset ``0x100 + 4e``. It holds ``{slope, base}``
as *Arithmetic and unit boundaries* defines them, and bits 31:28 read 0. The
table macro has no reset, so its contents are unknown until software loads
them, and neither reset changes them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two points of one word in one cycle (the even and odd z points of a
       row, on two lanes)
     - The route merges them into one write with both halves enabled.
   * - One word in bank cycles one or two apart (overlapping atoms)
     - The later contribution is added to the forwarded sum. No contribution
       is lost.
   * - Several contributions to one point
     - The point holds their sum modulo 2^32, so the order is free.
   * - Drain or clear against contributions
     - They never meet. The marker barrier holds contributions back until the
       drain has finished, and no atom is taken before a clear has ended.
   * - TABLE access against the weight unit
     - They never meet. A TABLE access is served only while the core is
       disabled and idle, and a CTRL write that follows a TABLE access on the
       bus takes effect only after the TABLE access has completed.
   * - TABLE access or ORIGIN write right after the write that sets
       ``CTRL.enable``
     - ERROR.
   * - TABLE access or ORIGIN write right after the write that clears
       ``CTRL.enable``, with atoms still buffered or in flight
     - ERROR, until the core has seen enable low, finished them and reported
       idle.
   * - ORIGIN write while allowed
     - Takes effect at once. It moves no footprint.
   * - ``CTRL.enable`` set and cleared in two writes back to back, with an
       atom offered, then a TABLE access
     - ERROR until the core has finished the atom. The high level of enable
       is held until the core has seen it, and the low level until the core
       answers idle, so an idle reading never predates the core's sight of
       the pulse, at any ratio of the two clocks. The table never has two
       masters.
   * - Marker behind atoms in flight
     - The brick holds all atoms taken before the marker and none taken after
       it. The drain starts once the last of them has been added.
   * - Transfer offered while a marker waits in the input buffer
     - Not taken. ``atom_ready`` stays low until the marker's drain has
       finished and its done event has been raised, so a core reset during
       the drain cannot drop a transfer of the next step with the marker.
   * - Two markers back to back
     - The second drains a brick of zeros, and its done event reports
       ``ATOM_COUNT`` 0 and ``LAST_TAG`` 0, and in release 1.1
       ``DROP_COUNT`` 0.
   * - A step whose atoms are all out of range (release 1.1)
     - The brick drains as zeros. The done event reports ``ATOM_COUNT`` 0,
       ``LAST_TAG`` 0 and the number of atoms in ``DROP_COUNT``, and sets
       ``IRQ.range``. Release 1.0 spreads the atoms with wrapped footprints.
   * - Atom out of range while ``CTRL.discard`` is at work (release 1.1)
     - Dropped like every other atom of the discarded step, and not counted
       in ``DROP_COUNT``.
   * - Atom out of range already taken when ``CTRL.enable`` is cleared
       (release 1.1)
     - Dropped and counted in its step, like an atom in range that is
       finished after enable is cleared.
   * - ``CTRL.enable`` cleared with a marker already taken
     - The drain and the done event go ahead. Nothing more is taken.
   * - ``CTRL.enable`` cleared in mid-step
     - The atoms already taken are finished and the partial brick is kept.
       The step goes on after the next enable, unless the core takes a
       discard request first, whose clear drops the partial brick with the
       rest of the step.
   * - Done event while ``IRQ.done`` is still set
     - ``IRQ.done`` stays set, and ``ATOM_COUNT`` and ``LAST_TAG`` take the
       newer step's values. In release 1.1 so does ``DROP_COUNT``, and
       ``IRQ.range`` stays set if it was set, or is set if the newer step
       dropped atoms.
   * - Step end while the previous done handshake is unfinished
     - The marker waits until the handshake has finished, so no done event is
       lost.
   * - Event and a write of 1 to the same ``IRQ`` bit in one fab cycle
     - The bit stays set.
   * - Done event and a write of 0x4 to ``IRQ`` in one fab cycle (release
       1.1)
     - ``DROP_COUNT`` takes the new step's count. If that count is not zero,
       ``IRQ.range`` stays set. If it is zero, the write clears the bit.
       ``IRQ.done`` is set by the event in either case.

Resets at the ports
-------------------

The first cycle after a reset is the cycle that ends on the first
edge at which the reset input is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``core_rst_n`` falls while an atom is offered
     - ``atom_ready`` falls at once and no transfer takes place at the next
       edge. The atom stays offered and is taken once the core is enabled
       again.
   * - ``core_rst_n`` falls during a drain
     - ``grid_valid`` falls at once. The brick ends without ``grid_last``, and
       no done event is raised for it. The next brick starts with
       ``grid_first``, so the receiver drops the cut one.
   * - ``core_rst_n`` falls in mid-step, with the rest of the step still at
       the sender
     - The banks are cleared and the atoms already taken are lost. Software
       enables the core again with ``CTRL.discard`` set, so the rest of the
       cut step and its marker are dropped and no brick is drained for it.
       The import block then sends the cut step again from its start, into a
       clear brick.
   * - ``core_rst_n`` falls just after the last word of a step
     - If the fab domain has not yet seen the done request, that done event
       is lost. Section "Windows between the clocks" gives the window. An
       event that the fab domain has
       seen is reported with its step's ``ATOM_COUNT`` and ``LAST_TAG``, and
       in release 1.1 its ``DROP_COUNT``, because the core reset does not
       clear the figures held for it. ``IRQ.core_reset`` is set in any case.
   * - ``core_rst_n`` falls in mid-step (release 1.1)
     - The drops counted so far in the cut step are lost with it, and the
       next step counts from 0. ``DROP_COUNT`` and ``IRQ.range`` are fab
       registers and keep their values.
   * - ``core_rst_n`` falls while a TABLE access waits, and stays low
     - The access ends with ERROR once the fab domain sees the core reset,
       unless its acknowledge has already arrived. The core never serves a
       request that was pending across its reset, so the access is not
       repeated afterwards. A write that the reset meets lands whole at its
       own address or not at all, and one that the core had served just
       before the reset stays in the table, so software must reload an entry
       whose write took ERROR. An acknowledge that the fab domain sees in the
       same cycle as the core reset completes the access with OKAY.
   * - Core in reset
     - ``atom_ready`` and ``grid_valid`` are low. Register accesses are
       answered normally, and TABLE accesses and ORIGIN writes take ERROR.
   * - First cycles after a core reset
     - ``atom_ready`` stays low until the clear has ended and software has
       enabled the core again by the rule of section "Registers". An atom
       offered meanwhile waits and is not lost. ``IRQ.core_reset`` is set.
   * - ``fab_rst_n`` falls during an AHB transfer
     - The transfer is abandoned. ``ahb_hreadyout`` is high and ``ahb_hresp``
       is OKAY while the reset lasts.
   * - ``fab_rst_n`` falls during a TABLE write
     - The write takes effect in full or not at all, because the address and
       data held for the core have no reset.
   * - ``fab_rst_n`` falls with a done or core reset event in flight
     - The event is reported once after the reset, whether or not it was
       reported before it. In release 1.1 a done event reported again carries
       its own drop count, so it loads ``DROP_COUNT`` and sets ``IRQ.range``
       again if that count is not zero. An event is in flight from the core's
       request until the core has seen the fab side's acknowledge fall and
       three more core cycles have passed. The core learns of the fab reset
       through a reset mark that the fab side holds high from the reset until
       the core's copy of it comes back, and raises again every event still
       in flight.
   * - Both resets with a done or core reset event in flight
     - The event may be lost. ``IRQ.core_reset`` is set after the core reset
       in any case.
   * - ``fab_rst_n`` falls in mid-step
     - ``CTRL.enable`` is cleared and the core stops taking transfers a few
       core cycles later. Transfers taken before that are processed normally
       with the table the core had.
   * - First cycle after a fab reset
     - An AHB transfer whose address phase ends on that edge is answered
       normally. TABLE accesses and ORIGIN writes take ERROR until the core
       reports idle. ``CTRL.discard`` reads 0, and a discard request that the
       core had not taken is lost. In release 1.1 ``DROP_COUNT`` and
       ``IRQ.range`` read 0 until the next done event.

Windows between the clocks
--------------------------

Every window that the testbench checks at a crossing between the two clocks
is given here once, as a count of ``core_clk`` cycles (period P) and
``fab_clk`` cycles (period F), so that it holds at either grade. ``core_clk``
runs at its rated period (1 ns, or 833 ps in the 1.2 GHz grade) or longer and
``fab_clk`` at 2.5 ns or longer, at any ratio of the two. The last two columns
give the value with F at 2.5 ns and P at 1 ns and at 833 ps. A flop samples
the level that its input had just before its edge, so a ``fab_clk`` edge that
falls on the ``core_clk`` edge where a level rises still sees it low. A
synchronizer that resolves late holds a change off for one cycle of its
receiving clock, which silicon can do and the bench's late runs model.

.. list-table::
   :header-rows: 1
   :widths: 24 50 13 13

   * - Window
     - Rule
     - 1 ns
     - 833 ps
   * - Core reset after the last grid word, done event lost
     - The done request rises on the second core edge after the edge that
       takes word 1023, and a core reset clears it on the first core edge
       after ``core_rst_n`` falls. A reset that falls in cycle k after the
       last word (between edges k - 1 and k) leaves it high for k - 2 core
       cycles, so the event is always lost for k of 2 or less.
     - 1, 2
     - 1, 2
   * - Same, done event kept
     - The fab side keeps the event once one ``fab_clk`` edge has taken the
       request, so always when (k - 2)P is at least F. Between the two
       bounds the outcome depends on the phase of ``fab_clk``.
     - 5 on
     - 6 on
   * - Same, with the done request's synchronizer late
     - Two ``fab_clk`` edges must meet the request, so always when (k - 2)P
       is at least 2F.
     - 7 on
     - 9 on
   * - Wait states of a TABLE read or write
     - The request rises on the second fab edge of the data phase and the
       core acknowledges less than 4P after it (5P late). The fab side takes
       the acknowledge one or two edges later and ends the data phase two
       edges after that. A lone access waits 4 + ceil(4P/F) cycles, late
       5 + ceil(5P/F), and one more in either case where a fab edge falls on
       a core edge. An access is lone when the previous TABLE access
       completed at least ceil(4P/F) + 2 fab edges before its address phase
       ends, the time in which the previous acknowledge falls at the fab
       side. An access behind another, with one register transfer between
       them, first waits for the previous acknowledge to fall, and no data
       phase waits more than 4 + ceil(4P/F) + ceil(5P/F) cycles.
     - 6, late up to 8, at most 8
     - 6, late up to 7, at most 8
   * - Core reset during a TABLE access
     - A ``core_rst_n`` that falls before the second fab edge of the data
       phase, counting the edge that ends the data phase's first cycle as the
       first, ends the access with ERROR and without effect. Any core reset
       ends a waiting access by the 4th ``fab_clk`` edge after it falls, or
       the 5th with the core reset's synchronizer into the fab domain late.
       A write that took ERROR lands only if ``core_rst_n`` fell in the core
       cycle that ends on the edge serving it, the third core edge after the
       request rises at the earliest.
     - 4th, 5th
     - 4th, 5th
   * - Core reset seen by the fab side
     - The fab side reads the core's reset state through a synchronizer, so
       it sees a reset for certain only if the state stays low across two fab
       edges, 2F. That state is released two core edges after the core's own
       reset, which ends on the second core edge at which ``core_rst_n`` is
       high, so a ``core_rst_n`` low for N core cycles keeps it low for at
       least (N + 3)P.
     - N of 4 or more
     - N of 4 or more
   * - ``core_rst_n`` release to ``IRQ.core_reset``
     - The core leaves reset on the second core edge at which ``core_rst_n``
       is high and raises its request on the next, and ``IRQ.core_reset`` is
       set on the third fab edge after that, so more than 2P + 2F and at
       most 3P + 3F after ``core_rst_n`` rises.
     - 7 to 10.5 ns (7.2 to 9.7 ns measured)
     - 6.7 to 10.0 ns
   * - Fab reset across an event handshake, event reported again
     - The fab side sets the ``IRQ`` bit and raises its acknowledge on one
       edge X, and the acknowledge falls on X + 3 at the earliest, so a fab
       reset on an edge up to X + 3 always meets the event in flight.
     - 3 edges
     - 3 edges
   * - Same, event never reported again
     - The event retires ``GUARD_CYCLES`` (3) core cycles after the core sees
       the acknowledge fall, before the fab reset's mark reaches it once the
       reset starts ceil(4P/F) + 3 + ceil(6P/F) fab edges or more after X.
       The bench allows either outcome up to 5 + ceil(16P/F) edges.
     - 8 edges (bench 12)
     - 7 edges (bench 11)
   * - Atoms taken after the write that clears ``CTRL.enable``
     - The fab side changes its enable level on the edge after the write
       completes, and the core stops taking atoms less than 4P later. The
       bench counts from half a fab cycle after the write completes and
       allows 12 core cycles.
     - under 5.25 cycles
     - under 5.5 cycles

The bench derives each of its bounds from these rules and the period that a
run is given. Its sweep of core resets after the last grid word reaches one
cycle past the late bound, so cycles 1 to 8 at 1 ns and 1 to 10 at 833 ps.

Figures fixed by the RTL
------------------------

These figures follow from the RTL, in cycles of the clocks named, so they
hold at either grade. They were counted from the code and measured in a
throwaway simulation (not kept in the repository) at the 1 ns period and 25
phases of ``fab_clk`` against ``core_clk``. A range covers those phases. Each
synchronizer that resolves one cycle late in silicon can add one cycle of its
receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Retirement of an event
     - 3 core cycles (``GUARD_CYCLES`` in ``cse_event``) after the core sees
       the acknowledge fall. The acknowledge and the reset mark leave the fab
       side on one edge when a fab reset starts, and their synchronizers may
       resolve up to two core cycles apart.
   * - Lag of ``STATUS`` behind the core
     - 1 to 2 fab cycles after the core's status register changes, which is
       one core cycle after the state it reports.
   * - Done request to ``IRQ.done``
     - 2 to 3 fab cycles. ``IRQ.done`` is set on the third ``fab_clk`` edge
       after the core raises the request, and ``irq_done`` follows one fab
       cycle later. In release 1.1 the done event also loads ``DROP_COUNT``
       and sets ``IRQ.range``, so both change on the edge that sets
       ``IRQ.done``.
   * - Fab reset to ``atom_ready`` low
     - 2 to 3 core cycles after the first ``fab_clk`` edge at which
       ``fab_rst_n`` is low (on the third ``core_clk`` edge after it).
