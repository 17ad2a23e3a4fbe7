Release 1.3, the metal fix on the 1.2 layout
============================================

Release 1.3 adds ``CTRL.range_irq_enable`` in metal alone, on the final 1.2
database with its fill, using the spare cells of 1.2. The stage
(``make metal-layout``) runs ``eco/release-1.3/connect.tcl``, ``wiring.py
trim``, ``reroute.tcl``, ``wiring.py splice`` and ``load.tcl``, and
``finish.tcl`` then checks, extracts and writes the final files. Every figure
below comes from the build of ``make gds eco-gds spares-gds metal-gds
THREADS=8`` at the commit that adds this record, and from the sign-off runs
that run record 15 describes.

Spares and connections
----------------------

``connect.tcl`` finds the fix's nets from the registers of the RTL and takes
the free spares nearest the gate that forms ``irq_done``'s next state::

    metal: 7 spares hang from M7 and are left: spare_0_0_buf2 spare_0_0_buf3 spare_0_0_inv2 spare_0_0_inv3 spare_0_0_nand2 spare_0_0_nor2 spare_0_0_nor3
    metal: spare_0_0_flop1 SDFHx1_ASAP7_75t_R for CTRL.range_irq_enable
    metal: spare_0_0_inv0 INVx1_ASAP7_75t_R at 5.9 um from irq_done's gate
    metal: spare_0_0_oai0 OAI22x1_ASAP7_75t_R at 6.5 um from irq_done's gate
    metal: spare_0_0_nor1 NOR2x2_ASAP7_75t_R at 5.0 um from irq_done's gate
    metal: spare_0_0_nand1 NAND2x2_ASAP7_75t_R at 5.5 um from irq_done's gate
    metal: spare_0_0_nor0 NOR2x1_ASAP7_75t_R at 6.6 um from irq_done's gate
    metal: spare_0_0_aoi0 AOI22x1_ASAP7_75t_R at 5.9 um from irq_done's gate
    metal: spare_0_0_inv1 INVx2_ASAP7_75t_R at 6.8 um from irq_done's gate
    metal: 8 spares used, 486 left
    metal: 21 nets touched, 4 of them trimmed alone

The AHB group's tie net crosses from the tie cell on the east side of the
group to its west half on M7, so seven of its gates hang from M7, and the
gates came from grid group 0 beside it instead. The flop's clock pin moved
from the gated leaf of ``eco_ahb.clockgate$_7`` to ``clknet_leaf_14_fab_clk``,
the free-running leaf of ``CTRL.enable``, ``CTRL.irq_enable`` and
``CTRL.discard``. ``views/release-1.3/spares_used.tsv`` lists every new
connection.

Wiring
------

Four nets only lost pins and were trimmed: the two tie nets, the gated leaf
that the flop left and the output of ``IRQ.range``. The trim drops every wire
or via with an end that joins nothing, until none is left, and checks that
every kept pin is still reached::

    trim: eco_net_ahb.clockgate$_7_gclk: 10 of 34 routing items dropped
    trim: eco_net_ahb.irq_status_range$_SDFFE_PP0P__qn: 13 of 39 routing items dropped
    trim: spare_0_0_tie0_low: 33 of 109 routing items dropped
    trim: spare_0_0_tie1_low: 8 of 143 routing items dropped

The other 17 nets gained pins. In a scratch design read from the trimmed DEF,
49,666 nets were held as special wiring (917,914 shapes), the clock leaf was
routed on M5 and M6 (26 um of global route, no violation), and the 16 signal
nets on M2 to M6 (186 um, 4 violations in the first pass and none after).
Their wiring was spliced into the trimmed DEF. ``wiring.py layers`` compares
every routing item of the 1.3 DEF with the 1.2 DEF:

=====  ================  =====  =====  =====
Layer  State             Gone   New    Nets
=====  ================  =====  =====  =====
M1     changed           39     46     20
V1     changed           39     46     20
M2     changed           141    145    21
V2     changed           64     65     21
M3     changed           120    160    21
V3     changed           46     73     20
M4     changed           40     174    19
V4     changed           6      68     16
M5     changed           3      176    16
V5     changed           0      56     14
M6     changed           0      34     14
V6     unchanged         0      0      0
M7     unchanged         0      0      0
=====  ================  =====  =====  =====

A 1.3 wafer therefore needs new masks for M1 to M6 and V1 to V5, and keeps
those of 1.2 for V6 and above and for every base layer. M1 changes only
where vias land on the cells' pins. The sign-off frozen check holds V6, M7,
V7, M8, V8 and M9 and the base layers, and counts 0 cells added, removed,
moved or resized and 21 nets rerouted, the nets that the fix touched. The
goal on ``nets_rerouted`` is 24, three above that.

Timing
------

The finishing stage's own report, on the extracted 1.3 layout, against the
same report of 1.2:

==========================  =========  =========
Worst slack (ps)            1.2        1.3
==========================  =========  =========
func, slow, setup           +23.2      +23.2
func, slow, hold            +17.7      +17.7
func, fast, hold            +4.9       +4.8
shift, slow, hold           +8.6       +8.4
shift, fast, hold           +4.9       +4.7
==========================  =========  =========

The paths through the fix keep margin at both corners. The moved flop's scan
links hold 27.6 ps (out of ``QN``) and 22.5 ps (into ``SI``) at the fast
corner, so no hold buffer was needed. The new bit's next state from
``ahb_hwdata[3]`` holds 5.5 ps at the fast corner and has 1127 ps of setup
slack, ``ahb_hrdata[3]`` has 289 ps, and ``irq_done``'s next state 1688 ps.
Sign-off's figures are in run record 15.

What broke
----------

* The first trim removed every wire that lay on a removed pin's outline, and
  cut the tie net's trunk where it crossed two freed pins on M2. The trim now
  starts only at the vias that land on a removed pin, and a check that every
  kept pin is still reached stopped that run.
* Dropping whole branches at first left four vias whose far side joined
  nothing, each a sliver under the minimum area (M2, M3, M4). Pruning by
  ends, so that a via with one free side goes too, left none.
* The tie net of the AHB group runs on M7 between its halves. Trimming its
  branch to ``spare_0_0_nand2`` removed one M7 wire, and keeping the branch
  left its stub over the gate's pin, where the router found no access point
  (DRT-0073). ``connect.tcl`` now leaves every spare whose tie wiring passes
  M7, found by ``wiring.py hung`` from the 1.2 DEF, and the trim stops with
  an error if it would still cut below M7.
* The global router stops in the scratch design, which has no libraries and
  so no timing (GRT-0300). The stage hook lets that message pass for the
  scratch stage alone.
* During the work a second make with another thread count rebuilt the layout
  chain from 1.0 while the own checks of 1.3 read it. Every layout was built
  again at eight threads, and the views of all four releases came out equal
  to the committed ones.

Not checked here: the layout picture shows no difference from 1.2 at its
scale, so ``doc/spares-1.3.png`` (``make metal-spares-picture``) shows the
used spares instead.
