Floorplan and power grid
========================

Acamar-CSE is one flat block in which data flows from west to east. Atoms
enter at the west edge, pass the weight unit and its table macro, the tensor
unit and the twelve lanes in the western half, and are steered by the route
stage into a group of eight grid banks in the eastern half. The drain reads
the banks and leaves through the east edge. The control port sits at the
south-west corner and the clock, reset and scan ports on the north edge.

Die size
--------

We sized the die once, from the first synthesis of the full design, and froze
it in the floorplan script. The core holds the synthesized cells and the nine
macros at 54% utilization, and the die is a 1.4:1 rectangle with a 2.16 um
margin (8 rows) between core and die on every side for the pins.

==============================  ===================================
Item                            Value
==============================  ===================================
Standard cells, first netlist   5,942 um2
Grid macros                     8 x 8.36 x 33.6 um = 2,247 um2
Table macro                     14.63 x 6.0 um = 88 um2
Core area at 54%                (5,942 + 2,335) / 0.54 = 15,327 um2
Core                            385 rows x 2,729 sites = 147.366 x 103.950 um
Die                             151.686 x 108.270 um (1.401:1)
Utilization of the frozen core  54.0%
==============================  ===================================

The die height ``H`` follows from ``(1.4 H - 2m)(H - 2m) = A`` with the
margin ``m`` and the core area ``A``. It gives ``H`` = 108.34 um, which rounds
to 385 rows of 0.27 um, and a width of 2,729 sites of 0.054 um. The plan had
estimated 7,500 um2 of cells and a core of about 160 x 114 um. The first
netlist came out smaller (its cell count, unit by unit, is in the run record
*Trial netlist and first placements*), so every position below is taken from
the core's edges, not from the plan's absolute figures. The planned size is
now what the frozen RTL gives, about 45,000 placed cells (45,096 in the
layout of run record *Third review, signed off*) in place of the first
plan's 50,000.

Scan flops, the placer's buffers and the taps raise the utilization after
placement to about 61%. The floorplan check allows 70% there, and holds the
synthesized netlist to 54 +/- 3% of the frozen core, so a netlist that has
outgrown the die is noticed before routing.

Macros
------

Every macro is placed by the floorplan script, which finds the macros by
master name. Corners lie on the site grid in x and on a 2.16 um grid in y,
which is both a row boundary and an M4 track, so the macros' M4 pins line up
with the routing tracks.

==========================  ===========  =============  =====================
Macro                       Orientation  Pins face      Position
==========================  ===========  =============  =====================
Table, fakeram7_64x28       MY           east           flush with the west
                                                        core edge, 62% up
Grid bank, west of a pair   MY           east           see below
Grid bank, east of a pair   R0           west           see below
==========================  ===========  =============  =====================

The eight banks stand in four pairs. Each pair is a mirrored bank and a plain
bank with their pin edges facing each other across a 24 um channel that holds
both banks' read-modify-write pipelines. A pair is 40.72 um wide, and two
pairs side by side with a 0.54 um gap make a row of the group. Two rows with a
7.8 um gap between them give a group of 81.98 x 75.0 um. The group's east edge
is 14 um inside the core's east edge, which leaves rows long enough for the
tap cells and room for the drain and its FIFO next to the grid pins. That puts
the group at x = 53.6 um, and it is centred in y (17.3 to 92.3 um). The route
registers are placed in the rows above and below the group.

The table macro is flush with the west core edge, because rows shorter than
about 14 um between a macro and the core edge receive no tap. Its pins face
east towards the weight unit, and the atom pins lie below it on the same edge.

Keep-outs
---------

Rows are cut 2 um around every macro, which keeps cells off the macros' pin
edges and gives each M4 pin a clear approach. The four channels are exclusive
regions (fences). A fence holds the cells of its two banks and keeps every
other cell out, so the lanes and route logic cannot fill the channel. A bank's
cells are found by the path of its macro, and the floorplan script also
assigns to a bank every cell that synthesis left at the top level when all its
loads lie in that bank. The two banks of a channel have about 2,100 cells and
345 um2 of cells after scan insertion and repair, about half of the channel's
672 um2 of rows. Buffers that repair inserts on a bank's nets join its fence.

Pins
----

=======================================================  ======  =======
Ports                                                    Edge    Layer
=======================================================  ======  =======
``atom_*``                                               west    M4
``grid_*``                                               east    M4
``ahb_*``, ``irq_done``, ``fab_clk``, ``fab_rst_n``      south   M5
``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``  north   M5
=======================================================  ======  =======

The ports of each edge are kept in bus order as one group, so the pin plan
does not move when the netlist changes. The atom pins stay below the table
macro, and the control port pins stay west of the bank group.

Power grid
----------

The supply nets are VDD and VSS. The standard-cell rails run on M1 and M2
(0.018 um, every row). Vertical M5 straps (0.12 um, 4.32 um pitch) and
horizontal M6 straps (0.288 um, 4.32 um pitch) form the mesh, and the M6
straps are the block's supply pins, to which the level above connects. The
mesh is joined M2 to M5 and M5 to M6 at every crossing.

Both macro types carry their supply on horizontal M4 bars. Every macro gets
its own grid of M5 straps at a 2.16 um pitch across its full height, with
vias down to the M4 bars and up to the core's M6 straps. The core's straps
stop 1 um from a macro, and the rows stop 2 um from it, so the first rail
beside a macro still has a strap above it. The grid stays on M6 and below,
which keeps clear of the via spacing rules between M6 and M7 straps.

Tap cells (TAPCELL_ASAP7_75t_R) stand at both ends of every row piece and
every 50 um along a row, offset by 25 um from one row to the next, which keeps
every cell within the kit's distance of a tap. The 20 um rows in the bank
channels and the rows between the two rows of banks get their own taps at
their ends.

Release 2.0 keeps this grid and adds via windows for the chip's supply vias
down to the M6 straps. Since its M7 routing is new, each M6 strap gets
windows that M7 keeps out of: 0.864 um wide along the strap at a pitch of
8.64 um from the die origin, at least 2.16 um inside the strap's ends, and as tall as the strap with
0.144 um on either side, 768 in all. The power grid stage places them as M7
routing obstructions and lists them (``via_windows.tsv``, committed with the
2.0 views), and the abstract is written with them open. The grade's pins
are copied, shape and layer, from the 1.3 abstract, so its floorplan and
scan check judges the pin layers by the copied pins (M4 to M6).

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only the cell
pins and the rails. The global router takes a capacity reduction of 25% on
every layer.

Spare cells
-----------

Release 1.2 adds groups of spare cells to the base layers, so that a later
fix can be made in metal alone. Each group holds the cells that a small logic
fix needs most, in the drive strengths that the design already uses most, all
RVT. One tie-low cell drives every input of its group, 27 pins in a group
with a flop.

================  =====================  ========  ======================================
Kind              Cell                   In group  Use
================  =====================  ========  ======================================
``inv``           INVx1, INVx2           2         polarity, small buffering
``buf``           BUFx2, BUFx4           2         buffering a long or loaded net
``nand``          NAND2x1, NAND2x2       2         gating and decode terms
``nor``           NOR2x1, NOR2x2         2         gating and decode terms
``aoi``, ``oai``  AOI22x1, OAI22x1       1 each    a two-way select or an enable
``xor``           XOR2x2                 1         parity, compare, inversion by a bit
``maj``           MAJx2                  1         carry or a vote of three
``hold``          HB1xp67                1         hold repair in metal
``flop``          SDFHx1                 0 to 2    a new state bit, already in a chain
``tie``           TIELOx1                1         holds the inputs low until used
================  =====================  ========  ======================================

The groups stand on a grid of 7 by 5 points over the core, 21.05 um by
20.79 um apart. A point inside a macro's 2 um halo or a bank channel's fence
gets no group, which leaves 26 grid groups. Each of the four channels, which
hold the read-modify-write pipelines and are only half full, gets a group at
mid-height inside its fence, and the cells join the fence's group. The AHB
unit and ``cse_ctrl`` get one group each at the mean place of their cells,
since a control fix is the likeliest. Where a start cell is still more than
20 um from every group, a gap group goes to the nearest free place, which
added one above the table macro at the west edge. A group needs four times
its own area free within 5 um of its point, and the stage legalizes only the
spares, so no start cell moves.

Run record 12 gives the figures of the stage. The 33 groups hold 494 cells,
1.1% of the placed cells, and every start cell lies within 16.3 um of a
group's centre (median 8.2 um, 99% within 14.6 um, in straight lines).

There are 32 spare flops, two for each scan chain, so the chains stay within
one flop of each other without moving a released flop between chains. Every
group but the gap group carries one. Each flop has D tied low and hangs on
the leaf of the nearest clock gate of its own domain whose leaf has no other
spare, never on a free-running leaf, so the spares draw no clock power in
idle. The AHB group's flop is on ``fab_clk`` and sits in the fab part of
chain 2, ahead of its lockup latch, and the rest are on ``core_clk``. The
flops are matched to chain places by the least scan wire added in all, and
each goes into the cheapest link of its chain. A group count short of a
multiple of 16 would give the control and then the channel groups a second
flop, and a count above it leaves the gap groups without one.

Spare gates and tie cells are ``dont_touch`` in the database, so no repair
removes or resizes them. Spare flops stay free, because the clock tree
builder stops at a ``dont_touch`` flop.

Every spare is named ``spare_<column>_<row>_<kind><index>`` after the grid
cell that holds it, with the index counting from 0 within the cell. The
channel, control and gap groups share the grid cell they fall in, so
``spare_0_0_flop1`` is the AHB group's flop beside the grid group's
``spare_0_0_flop0``. ``views/release-1.2/spares.tsv`` lists every spare
with its place and the clock gate of each flop, and the integration notes of
release 1.2 give the groups as a table.

A metal-only fix starts from the final 1.2 database with its fill in place.
It finds the spares it needs by query (every spare whose inputs are all on a
tie net is free, and the nearest free one of a kind to the logic being
changed is taken), disconnects their inputs from the tie net and connects
them to the fix's nets. A spare flop that must load on another clock has its
``CLK`` pin moved to that leaf net and keeps its scan link. Nets that only
lost pins keep their wiring, trimmed of the branches to those pins, and the
nets that gained pins lose their wiring and are routed again with every other
net held. Nothing is placed, filled or legalized. The fix is signed off by a
configuration whose ``[frozen]`` section has the 1.2 final DEF as its start
and keeps ``base_layers`` (the same cells in the same places, fill too) with
``ports``, ``pins``, ``pin_order``, ``outline`` and the layers that the fix
leaves unchanged. M7 and its vias are always among those, because the chip
places its supply vias through the gaps of the abstract's M7 obstructions,
so a spare whose tie wiring passes M7 is left rather than trimmed.

Release 1.3 is the first such fix (*Acamar-CSE specification*, section
"Release 1.3"). It takes eight spares of the AHB corner: the AHB group's fab
flop (``spare_0_0_flop1``) and seven gates of grid group 0 beside it. Seven
gates of the AHB group hang from M7 through its tie net and were left. The
picture shows the groups over the 1.3 layout, with the used spares in blue
(``make metal-spares-picture``, from the spare list of 1.2 and the used list
of 1.3).

.. image:: spares-1.3.png
   :width: 100%

======================  =====  =====  ==========================================
Group                   Cells  Used   Left
======================  =====  =====  ==========================================
0 (grid, AHB corner)    15     7      BUFx2, BUFx4, NAND2x1, XOR2x2, MAJx2,
                                      HB1xp67, a ``core_clk`` flop and the tie
30 (AHB unit)           15     1      every gate, no flop, and the tie
the other 31 groups     464    0      all, with 30 flops
======================  =====  =====  ==========================================

After 1.3, 486 spares are left (the 33 tie cells among them), 31 of them
flops, all on ``core_clk``. A
later fix in the fab domain needs a ``core_clk`` spare flop moved to a
``fab_clk`` leaf, with a lockup latch between the domains in its chain, or
new base layers. ``views/release-1.3/spares_left.tsv`` lists the spares
left and ``views/release-1.3/spares_used.tsv`` the used ones with their
connections.

Checks
------

``make picture`` draws the placed block. ``make check-floorplan`` holds the
placed design and the flow's settings to this page, and
``make check-floorplan-final``, one of ``make checks``, does the same for a
release's final layout and chain listing. It covers utilization, halos and
fences, pin edges, macro orientation and pairing, supply vias on every macro,
routing and pin layers, and the scan chains. On a final layout the fill and
decap cells are left out of the utilization and of the fences, every wire
must stay on M7 or below, and a scan path may pass the buffers, hold buffers
and inverter pairs that repair added. A fence takes the spare cells of its group as well
as its banks' cells.

``make check-floorplan-selftest`` cuts the macros and pins out of the placed
DEF, once as they are and once with a bank turned or a grid pin moved to the
north edge (a pin placed by the flow or one copied from an abstract, which
the DEF writes fixed), and the check must pass the first and fail the others. It then
cuts the chains and fences, and the check must fail on a fab flop moved
behind its lockup latch, on a foreign cell in a channel and on a spare cell
outside the fence's group. ``make check-floorplan-final-selftest`` repeats
this on a final layout, with a wire moved to M8 as well.
