Release notes
=============

Acamar-CSE has six releases, each a routed layout of the flat macro
``acamar_cse`` with its own hand-off views and its own sign-off
configuration. Release 1.0 is built from ``rtl/``, which stays as released.
Releases 1.1 to 1.3 are each a stage on the final database of the release
before it, built from a patched copy of the sources, and are signed off with
the same locked limits. Release 2.0 is a 1.2 GHz grade of 1.3, laid out anew
from a patched copy of the 1.3 sources and signed off with the grade's own
locked limits. Release 2.1 repairs faults of all earlier releases and is one
layout signed off at both clocks, so it is the current release of the
1.0 GHz part and of the 1.2 GHz grade. ``make signoff`` builds release 2.1;
releases 1.0 to 2.0 are built by the same make rules at commit 5c907ef. Each
release is named by its commit, because only the branch lands and not its
tags.

In the tables of results, the column "From" gives the source of each figure.
``S`` is the release's whole sign-off run, ``O`` the own checks on its layout
(``make checks`` and its counterparts), ``B`` the testbench runs inside the
whole run and ``F`` the floorplan. Figures that touch the SRAMs rest on their
typical-only timing and power views and are estimates.

Release 2.1
-----------

Release 2.1 is the current release of both grades: one layout, laid out at
833 ps with the outline, pins and pin order of 1.3, and signed off twice,
at 1.2 GHz with the grade's locked limits (``signoff/acamar_cse_1200mhz.toml``)
and at 1.0 GHz with the locked limits and constraints of the 1.0 GHz part
(``signoff/acamar_cse_1000mhz.toml``). It is the RTL of 2.0 with three more
RTL patches of ``grade/rtl/``, each the repair of a fault that releases 1.0
to 2.0 have (rows AA to AC of *Design review*):

* After a core reset the core is enabled only by a write of ``CTRL.enable``
  from 0 to 1 made after the reset (patch 60, row AA). Earlier releases let
  an enable level written before the reset enable the core after its clear.
* A discard taken while the banks hold atoms of the step clears them first,
  so the whole step is dropped (patch 70, row AB). Earlier releases left the
  atoms spread before the discard in the banks, to be drained with the next
  brick; this is also the variant of case S.
* The table macro's request pins come from registers that the core reset
  does not clear asynchronously (patch 80, row AC), so a write that a core
  reset meets lands whole at its own address or not at all.

With the TABLE access served only while the core is idle (row Y, from 2.0),
the 1.0 GHz part also loses the fault of 1.0 to 1.3 in which a write that
took ERROR could land after a core reset of four cycles (row AD), and needs
no longer core reset around TABLE accesses. Its bench adds the runs
``reset_enable`` and ``discard_partial`` (bench patches 80 and 90, each run
after the run that sets it up) and lets ``reset_table`` accept a write that
lands on the reset's first core edge (patch 75). ``make grade-before`` shows
that both new runs fail on the 2.0 RTL and on the 1.3 RTL, that
``reset_table`` fails on the 1.3 RTL, and that the crossing check fails on
the placed 2.0 netlist at the table macro's pins. *Integration notes of
release 2.1* say what a chip with 1.3 or 2.0 changes, and run record 19
gives the runs.

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Make target
   * - Layout
     - ``build/grade/views/acamar_cse.gds``
     - ``make grade-views``
   * - Abstract, timing models and via windows
     - ``views/release-2.1/``, committed; the same files at both clocks
     - ``make grade-views``, then ``make grade-views-commit``
   * - Netlist and parasitics
     - ``build/grade/views/acamar_cse.v``, ``build/grade/views/acamar_cse.spef``
     - ``make grade-views``
   * - What a chip changes, power, figures at both clocks
     - *Integration notes of release 2.1*
     - ``make grade-integration-figures``
   * - Picture of the routed layout
     - ``doc/layout-2.1.png``
     - ``make grade-layout-picture``

Sign-off
~~~~~~~~

The whole runs of both configurations with the record, on the working tree
of the commit that landed release 2.1's build, ended ``SIGNOFF PASS`` with
30 checks passed each (antenna, levels, faults and record not applicable),
and ``tb/pending`` holds no row of 2.1. Sign-off's bench ran its 12 runs at
each clock, its equivalence check proved all 9,989 registers, and the
crossing check passed with the reset entry narrowed to registers. The
figures below come from those runs (``S``), the own checks on the same
layout (``O``) and the bench (``B``); run record 19 has the excerpts.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Target
     - Limit
     - 1.2 GHz (833 ps)
     - 1.0 GHz (1 ns)
   * - Setup at SS, functional mode
     - the clock's period
     - +28.1 ps, in the tensor unit (S)
     - +195.1 ps, the same path (S)
   * - Hold at the fast corner, both modes
     - 8 ps uncertainty
     - +4.2 ps, on a scan link in bank 2 (S)
     - +4.2 ps (S)
   * - Port registers against the mean arrival
     - 41.7 ps (1.2 GHz), 50 ps (1.0 GHz)
     - within 12.4 ps (S)
     - within 12.4 ps (S)
   * - Reset force to the port outputs, from the pin
     - 433 and 333 ps at 833 ps
     - 277.8 ps (``atom_ready``), at most 212.6 ps (grid) (O)
     - the same, within 1 ns bounds (O)
   * - Sustained throughput
     - 18 cycles an atom
     - 18.000, 15 ns an atom (B, S)
     - 18.000 (B, S)
   * - Testbench runs
     - every run passes
     - 12 of 12 in sign-off; 13 of 13 with ``reset_table`` and 130 late runs
       in ``make grade-bench`` (B, S)
     - 12 of 12 in sign-off; 13 of 13 and 130 late runs in ``make
       grade-bench-1000mhz`` (B, S)
   * - Scan shift mode
     - 16 balanced chains
     - 16 chains of 623 and 624 flops shift in simulation (O)
     - the same layout
   * - Cells
     - about 45,000 placed
     - 38,027 synthesized (S)
     - the same
   * - Utilization
     - die as 1.0
     - 68.2% routed (O)
     - the same
   * - SLVT share, clock-gated flops
     - at most 28%, at least 90%
     - 8.2%, 98.0% (O)
     - the same
   * - Idle standard-cell power
     - at most 15%
     - 3.2% (1.017 of 32.163 mW) (O)
     - 3.3% (0.885 of 26.837 mW) (O)
   * - Power under the workload, typical
     - none
     - 101.5 mW (S)
     - 84.8 mW (S)
   * - Static IR drop
     - at most 2%
     - 0.90% worst rail (S)
     - 0.75% worst rail (S)
   * - Clock slew at registers, typical
     - 60 ps
     - 39.3 ps (S)
     - 39.3 ps (S)
   * - Via windows
     - every M6 strap
     - 768 open in the abstract (O)
     - the same
   * - Equivalence
     - with the synthesized netlist and the RTL
     - passed, 9,989 registers (S)
     - passed (S)
   * - Coverage, mutants
     - 90% each, 85% and 70%
     - 100% and 98.1%, 29 of 30 and 18 of 20 (S)
     - the same (S)
   * - DRC, LVS, router
     - no marker
     - passed, 0 router markers (S)
     - passed (S)
   * - Outline, pins, pin order
     - those of 1.3
     - frozen check passed against the final 1.3 DEF (S)
     - passed (S)

Clean-checkout run
~~~~~~~~~~~~~~~~~~

No clean-checkout ``make signoff`` of release 2.1 has run yet: the figures
above come from the build of the working tree described in run record 19,
and the continuous integration run of the landing commit is the only run
from a clean clone. Releases 1.0 to 2.0 were last rebuilt from a clean
checkout at commit 5c907ef (run record 18), where their make rules and
sign-off configurations run as released.

Release 2.0
-----------

Release 2.0, at commit 70ed478, is the 1.2 GHz grade of release 1.3: the
same function, registers and drivers, with ``core_clk`` at 833 ps, so that
an atom takes 15 ns, and the outline, pins and pin order of the 1.0 GHz
part. It is laid out anew from synthesis with LVT as the base threshold,
from a copy of the 1.3 sources with five RTL patches: the handshake paths of
the drain and the particle input (row T of *Design review*), a spare wrapper
of 594 cells in 33 groups with two fab spare flops in the AHB group, a TABLE
access served only while the core is idle (row Y), and a copy of the core
reset for the fab side held two core cycles longer (row Z). Via windows over
every M6 strap stay free of M7 (row U), and the reset paths that force the
port outputs low are bounded at 433 and 333 ps (row V). Its bench is the 1.3
bench with the grade's patches, which make every figure of the 1 ns period
follow the run's period and add the ``reset_table`` run (row Z). The
specification's section "Release 2.0" describes the grade, *Integration
notes of release 2.0* what carries over, run record 16 the trial netlist and
first pass, run record 17 the first sign-off runs and run record 18 the
grade's bench, patch 50 and the sign-off with the release bars.

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Make target
   * - Layout
     - ``build/grade/views/acamar_cse.gds``
     - ``make grade-views``
   * - Abstract, timing models and via windows
     - ``views/release-2.0/``, committed
     - ``make grade-views``, then ``make grade-views-commit``
   * - Netlist and parasitics
     - ``build/grade/views/acamar_cse.v``, ``build/grade/views/acamar_cse.spef``
     - ``make grade-views``
   * - What carries over, windows, power, figures
     - *Integration notes of release 2.0*
     - ``make grade-check-abstract``, ``make grade-check-windows``,
       ``make grade-integration-figures``
   * - Picture of the routed layout
     - ``doc/layout-2.0.png``
     - ``make grade-layout-picture``

Sign-off
~~~~~~~~

The whole run of ``signoff/acamar_cse_1200mhz.toml`` with the record, and
the run with the release bars in ``make signoff``, ended ``SIGNOFF PASS``
with 30 checks passed, and ``tb/pending`` holds no row of the grade. Coverage
and mutants are judged on the grade's whole bench, and every spare flop by
the equivalence check. The figures below come from the whole run with the
record (run record 18).

.. list-table::
   :header-rows: 1
   :widths: 28 24 38 10

   * - Target
     - Limit
     - 2.0 result
     - From
   * - Setup at SS, functional mode
     - 1.2 GHz on ``core_clk``
     - +25.9 ps
     - S
   * - Hold at the fast corner, both modes
     - 8 ps uncertainty
     - +6.6 ps, on a scan link in the particle input
     - S
   * - Reset force to the port outputs
     - 433 ps (``atom_ready``), 333 ps (grid)
     - 306.8 ps and at most 229.3 ps
     - O, S
   * - Port paths from the pin
     - about 270 ps (grid), 370 ps (particle)
     - 201.2 ps and 235.5 ps
     - O
   * - Scan shift mode
     - 16 balanced chains
     - 16 chains of 623 and 624 flops shift in simulation
     - O
   * - Port budgets
     - as 1.0
     - met, port registers within 13.9 ps of the mean arrival
     - S
   * - Sustained throughput
     - 18 cycles an atom
     - 18.000, 15 ns an atom
     - B, S
   * - Testbench runs
     - every run passes
     - 12 of 12 at 833 ps, and in ``make grade-bench`` 13 of 13 with
       ``reset_table`` and all 130 late runs
     - B, S
   * - Cells
     - about 45,000 placed
     - 38,464 synthesized, 49,737 placed with buffers and the tree
     - O
   * - Utilization
     - die as 1.0
     - 68.6% routed
     - O
   * - SLVT share
     - at most 28% (plan about 20%)
     - 9.4%
     - O
   * - Clock-gated flops
     - at least 90%
     - 98.0%
     - O
   * - Idle standard-cell power
     - at most 15%
     - 3.5% (1.120 of 32.376 mW)
     - O
   * - Clock slew at registers, typical
     - 60 ps
     - 40.5 ps
     - S
   * - Static IR drop
     - at most 2%
     - 0.79% worst rail
     - S
   * - Via windows
     - every M6 strap
     - 768 open in the abstract
     - O
   * - Abstract against 1.3
     - same outline and pins
     - same size, 294 pins of the same shapes, timing models of the same
       arcs
     - O
   * - Equivalence
     - with the synthesized netlist and the RTL
     - passed, all 9,986 registers of the netlist check
     - S
   * - Coverage, mutants
     - 90% each, 85% and 70%
     - 100% and 98.0%, 29 of 30 and 18 of 20
     - S
   * - Floorplan and scan targets
     - as 1.0, outline, pins and pin order of 1.3
     - met on the final 2.0 layout, frozen check passed
     - O, S

Power under the workload is 101.7 mW at the typical corner and 1.2 GHz, 31.9
mW of it in the standard cells and 69.8 mW in the macros, whose power is
the limits' assumed figure.

Clean-checkout run
~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a clean checkout of commit 70ed478 rebuilt
all five releases in 82 minutes. It ended in ``SIGNOFF PASS`` for 1.0 (30
passed), 1.1 (31 passed) and 2.0 (31 passed) with the release bars, and
``SIGNOFF OPEN`` for 1.2 and 1.3 (30 passed, open on their tool rows), with
the lock and the records compared for all five. The own checks, both
four-state runs, the spare, window and abstract checks, the stand-ins, the
grade's project bench with its late runs and the comparison of its bench at
1 ns with the 1.3 bench passed, and no committed file changed (run record
18).

Release 1.3
-----------

Release 1.3, at commit 6eddcf9, adds ``CTRL.range_irq_enable`` (bit 3, reset
0, cleared by a fab reset and kept through a core reset). ``irq_done`` is
high while ``CTRL.irq_enable`` is set together with ``IRQ.done``,
``IRQ.core_reset``, or ``IRQ.range`` with bit 3 set. ``IRQ.range`` and
``DROP_COUNT`` behave as in 1.1. A 1.0 driver writes 0 to bit 3 and gets the
interrupt of 1.0, and a 1.1 driver sets it. Drivers write ``CTRL`` whole from
their own copy (*Integration notes of release 1.3*). The specification's
section "Release 1.3" describes the fix, run record 14 the metal stage and
run record 15 the sign-off runs.

The fix is made the way a block on a mask set is fixed, in metal alone on the
final 1.2 database with its fill. ``eco/release-1.3/connect.tcl`` finds the
logic that it joins by query and takes the nearest free spares. These are the
AHB group's fab spare flop, whose clock pin moves to the free-running
``fab_clk`` leaf of the ``CTRL`` flops, and seven gates beside it. Nets that
only lost pins are trimmed. The nets that gained pins are routed again on M2
to M6 (the clock leaf on M5 and M6) with every other net held, and M7 with
its vias is unchanged. Nothing is placed, removed, resized or legalized.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Metal fix figure
     - Value
   * - Spares used
     - 8 of 494, ``spare_0_0_flop1`` (SDFHx1) and INVx1, INVx2, NAND2x2,
       NOR2x1, NOR2x2, AOI22x1 and OAI22x1 of grid group 0
   * - Spares left
     - 486, 31 of them flops, all on ``core_clk``
       (``views/release-1.3/spares_left.tsv``)
   * - Cells added, removed, moved, resized (sign-off)
     - 0, 0, 0, 0, base layers unchanged
   * - Nets rerouted (sign-off)
     - 21 (17 routed again and 4 trimmed)
   * - Layers that differ from 1.2
     - M1 to M6 and V1 to V5 (new masks), with V6 to M9 held by the frozen
       check
   * - Hold buffers added
     - none

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Make target
   * - Layout
     - ``build/metal/views/acamar_cse.gds``
     - ``make metal-views``
   * - Abstract, timing models, lists of spares used and left
     - ``views/release-1.3/``, committed
     - ``make metal-views``, then ``make metal-views-commit``
   * - Netlist and parasitics
     - ``build/metal/views/acamar_cse.v``, ``build/metal/views/acamar_cse.spef``
     - ``make metal-views``
   * - Compatibility with 1.2, drivers, spares used, figures
     - *Integration notes of release 1.3*
     - ``make metal-compare-views``, ``make metal-integration-figures``
   * - Picture of the spare groups with the used spares
     - ``doc/spares-1.3.png``
     - ``make metal-spares-picture``

The 1.3 abstract has the pins, outline and M7 obstructions of 1.2 (``make
metal-compare-views``). Its timing models have the same arcs, and
``ahb_hrdata[3]`` is up to 125 ps later at the slow corner, since it passes
two more gates.

Sign-off
~~~~~~~~

The whole run of the 1.3 configuration passed every check but one, as in
1.2. Sign-off's register check leaves 27 of the 31 spare flops that 1.3 keeps
undecided, while it proves ``spare_0_0_flop1`` against the register that it
holds. ``tb/pending`` holds this as a tool row keyed to 1.3, so the run ends
in ``SIGNOFF OPEN`` and release 1.3 is not signed off with the release bars.
Two own checks stand in. The equivalence checker of the placed netlist proves
the 1.3 netlist equal to the 1.3 RTL with ``scan_en`` held at 0 (``make
metal-equiv``, which fails on the 1.2 netlist), and ``make
metal-check-spares`` shows that every spare left is tied and unloaded and
every used spare has the connections of the fix's list. The figures below
come from the whole sign-off run with the record (run record 15).

.. list-table::
   :header-rows: 1
   :widths: 28 24 38 10

   * - Target
     - Limit
     - 1.3 result
     - From
   * - Setup at SS, functional mode
     - 1.0 GHz on ``core_clk``
     - +28.5 ps
     - S
   * - Hold at the fast corner, both modes
     - 8 ps uncertainty
     - +3.3 ps, on a spare flop's scan link as in 1.2
     - S
   * - Scan shift mode
     - 16 balanced chains
     - 16 chains of 614 and 615 flops shift in simulation
     - O
   * - Port budgets
     - as 1.0
     - met, port registers within 18.1 ps of the mean arrival
     - S
   * - Sustained throughput
     - 18 cycles an atom
     - 18.000
     - B, S
   * - Placed cells
     - as 1.2
     - 46,348, none added
     - S
   * - Utilization
     - die as 1.0
     - 66.0% routed
     - O
   * - SLVT share
     - at most 28%
     - 4.6%
     - O
   * - Clock-gated flops
     - at least 90%
     - 96.9%
     - O
   * - Idle standard-cell power
     - at most 15%
     - 3.4% (0.874 of 25.343 mW)
     - O
   * - Clock slew at registers, typical
     - 60 ps
     - 49.1 ps
     - S
   * - Static IR drop
     - at most 2%
     - 0.71% worst rail
     - S
   * - Equivalence
     - with the 1.3 resynthesized netlist and RTL
     - RTL check passed, register check open on 27 spare flops, stand-ins
       pass
     - S, O
   * - Coverage, mutants
     - 90% each, 85% and 70%
     - 100% and 97.9%, 29 of 30 and 18 of 20
     - S
   * - Floorplan and scan targets
     - as 1.0
     - met on the final 1.3 layout
     - O

Power under the workload is 83.2 mW at the typical corner.

Clean-checkout run
~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a clean checkout of commit 6eddcf9 rebuilt
all four releases in 110 minutes. It ended in ``SIGNOFF PASS acamar_cse: 30
passed`` and ``SIGNOFF PASS acamar_cse_eco: 31 passed`` (both with the
release bars), ``SIGNOFF OPEN acamar_cse_spares: 30 passed; open: equiv`` and
``SIGNOFF OPEN acamar_cse_metal: 30 passed; open: equiv``, with the lock and
the records compared for all four. The own checks, the floorplan and scan
check, both four-state runs, the spare checks and the equivalence stand-ins
passed, and the committed views and integration figures came out unchanged.
The open item of 1.3 is a tool row of its own, like that of 1.2.

Release 1.2
-----------

Release 1.2, at commit 9e7b6ac, keeps the function, pins, outline and
constraints of 1.1 and adds 494 spare cells in 33 groups to the base layers,
so that a later fix can be made in metal alone. The specification's section
"Release 1.2" describes it, and run records 12 and 13 give its runs.

The spare stage (``spares/layout.tcl``, ``make spares-layout``) runs on the
final 1.1 database with every start cell locked. It places groups of 14 or
15 RVT cells on a grid of about 20 um, with one group inside each bank
channel and one beside the AHB unit and ``cse_ctrl``. It ties every input
low, hangs each spare flop on a gated clock leaf of its own domain, stitches
the flops two to a chain, and routes and repairs only the nets that it
touched. The 1.0 finishing script then fills the rows and writes the final
files. *Floorplan and power grid*, section "Spare cells", describes the
groups and how a metal-only fix uses them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Spare figure
     - Value
   * - Groups
     - 33, of which 26 on the grid, 4 in the bank channels, 2 beside the AHB
       unit and ``cse_ctrl`` and 1 in a gap above the table macro
   * - Spare cells
     - 494, of which 429 gates (inverters, buffers, NAND2, NOR2, AOI22,
       OAI22, XOR2, MAJ and hold cells), 32 scan flops and 33 tie-low cells
   * - Distance from a start cell to its nearest group
     - 8.2 um at the median, 16.3 um at worst
   * - Cells added, moved, resized, removed (sign-off)
     - 527 (494 spares and 33 hold buffers), 0, 0, 0
   * - Nets rerouted (sign-off)
     - 263
   * - Scan chains
     - 16 of 614 or 615 flops, two spares in each, and no released flop
       changed chain

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Make target
   * - Layout
     - ``build/spares/views/acamar_cse.gds``
     - ``make spares-views``
   * - Abstract, timing models, list of spares
     - ``views/release-1.2/``, committed
     - ``make spares-views``, then ``make spares-views-commit``
   * - Netlist and parasitics
     - ``build/spares/views/acamar_cse.v``,
       ``build/spares/views/acamar_cse.spef``
     - ``make spares-views``
   * - Compatibility with 1.1, figures, spare groups
     - *Integration figures of release 1.2*
     - ``make spares-compare-views``, ``make spares-integration-figures``,
       ``make spares-table``

The 1.2 abstract has the pins and outline of 1.1, and its timing models have
the same arcs, with no table value moving by more than 4.2 ps (``make
spares-compare-views``). The layout picture of 1.2 is ``doc/layout-1.2.png``
(``make spares-layout-picture``).

Sign-off
~~~~~~~~

The whole run of the 1.2 configuration passed every check but one, which is
open on the sign-off command's side. Its register check leaves 28 of the 32
spare flops undecided, because they have no counterpart in the 1.1 netlist
and the command has no setting for registers added in layout. ``tb/pending``
holds this as a tool row, so the run ends in ``SIGNOFF OPEN`` and release 1.2
is not signed off with the release bars. A run of 1.2 with the release bars
fails on it. Two own checks stand in. The equivalence checker of the placed
netlist proves the 1.2 netlist equal to the 1.1 RTL with ``scan_en`` held at
0 (``make spares-equiv``), and ``make spares-check-spares`` shows that every
spare input is tied, no spare gate drives a net and every spare flop's output
reaches one scan input alone. The figures come from run records 12 and 13.

.. list-table::
   :header-rows: 1
   :widths: 28 24 38 10

   * - Target
     - Limit
     - 1.2 result
     - From
   * - Setup at SS, functional mode
     - 1.0 GHz on ``core_clk``
     - +28.5 ps
     - S
   * - Hold at the fast corner, both modes
     - 8 ps uncertainty
     - +3.3 ps, on a spare flop's scan link
     - S
   * - Scan shift mode
     - 16 balanced chains
     - 16 chains of 614 and 615 flops shift in simulation
     - O
   * - Port budgets
     - as 1.0
     - met, port registers within 16.8 ps of the mean arrival
     - S, O
   * - Sustained throughput
     - 18 cycles an atom
     - 18.000
     - B, S
   * - Placed cells
     - about 45,000
     - 46,348 (45,821 of 1.1 and 527 added)
     - S
   * - Utilization
     - die as 1.0
     - 66.0% routed
     - O
   * - SLVT share
     - at most 28%
     - 4.6%
     - O
   * - Clock-gated flops
     - at least 90%
     - 96.9%, the spare flops among them
     - O
   * - Idle standard-cell power
     - at most 15%
     - 3.4% (0.872 of 25.342 mW)
     - O
   * - Clock slew at registers, typical
     - 60 ps
     - 49.1 ps
     - S
   * - Static IR drop
     - at most 2%
     - 0.71% worst rail
     - S
   * - Equivalence
     - with the 1.1 netlist and RTL
     - RTL check passed, register check open on 28 spare flops, stand-ins
       pass
     - S, O
   * - Coverage, mutants
     - 90% each, 85% and 70%
     - 100% and 97.9%, 29 of 30 and 18 of 20
     - S
   * - Floorplan and scan targets
     - as 1.0
     - met on the final 1.2 layout
     - O

Power under the workload is 83.2 mW at the typical corner.

Clean-checkout run
~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a clean checkout of commit 9e7b6ac rebuilt
releases 1.0 to 1.2 in 96 minutes. It ended in ``SIGNOFF PASS acamar_cse: 30
passed`` and ``SIGNOFF PASS acamar_cse_eco: 31 passed`` (both with the
release bars) and ``SIGNOFF OPEN acamar_cse_spares: 30 passed; open:
equiv``, with the lock and the records compared for all three. The own
checks, the floorplan and scan check and both four-state runs passed on all
three layouts, and the committed views and integration figures came out
unchanged.

Release 1.1
-----------

Release 1.1, at commit e6d329e, adds a range guard at the particle input. An
atom whose footprint would leave the brick is dropped and counted in
``DROP_COUNT``, and ``IRQ`` bit 2 reports it. The specification's section
"Release 1.1" describes it, and run record 11 gives its runs.

Release 1.1 is a functional ECO that keeps the 1.0 layout and changes only
what the range guard needs. ``make eco-src`` copies the released sources into
``build/eco/src`` and applies the patches of ``eco/`` (RTL, reference model,
cases and testbench). The copy's RTL is synthesized by the release's own
script, and ``eco/endpoints.py`` compares that netlist with the 1.0 netlist.
Every register, clock-gate enable and output port whose function differs is
an endpoint. The ECO stage (``eco/layout.tcl``, ``make eco-layout``) copies
the 1.1 cone of each endpoint into the routed 1.0 database and removes the
released logic that then drives nothing. It hangs the new flops on leaves of
the released clock tree, stitches them into the scan chains and routes only
the touched nets. Start cells keep their places. The 1.0 finishing script
then fills the rows and writes the final files.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ECO figure
     - Value
   * - Endpoints
     - 203, the D pins of 118 released and 51 new registers, 15 gate
       enables, 18 outputs and one enable in front of a new flag
   * - Cells copied from the 1.1 netlist
     - 738
   * - New registers and clock gates
     - 51 scan flops, and 6 copies of released gates for the held counts
   * - Released cells removed
     - 551
   * - Clock gates renamed to their 1.1 names
     - 3
   * - Cells added, moved, resized (sign-off)
     - 1,279 (465 of them hold buffers), 0, 0
   * - Nets rerouted (sign-off)
     - 3,146
   * - Scan chains
     - 16 of 612 or 613 flops, with 255 released flops in another chain and
       none moved

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Make target
   * - Layout
     - ``build/eco/views/acamar_cse.gds``
     - ``make eco-views``
   * - Abstract, timing models
     - ``views/release-1.1/``, committed
     - ``make eco-views``, then ``make eco-views-commit``
   * - Netlist and parasitics
     - ``build/eco/views/acamar_cse.v``, ``build/eco/views/acamar_cse.spef``
     - ``make eco-views``
   * - Power and port timing figures
     - *Integration figures of release 1.1*
     - ``make eco-integration-figures``

The constraints are those of 1.0. The layout picture of 1.1
(``doc/layout-1.1.png``, ``make eco-layout-picture``) looks like that of 1.0,
since the ECO's cells sit among the released ones.

Sign-off
~~~~~~~~

Release 1.1 is signed off with the same bars as 1.0. On the build of commit
e6d329e, the whole run of its configuration with the release bars ended in
``SIGNOFF PASS acamar_cse_eco: 31 passed`` with the record compared, and the
own checks and the four-state reset run passed on the 1.1 layout and RTL (run
record 11). The table gives the figures that differ from those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 24 38 10

   * - Target
     - Limit
     - 1.1 result
     - From
   * - Setup at SS, functional mode
     - 1.0 GHz on ``core_clk``
     - +28.4 ps
     - S
   * - Hold at the fast corner, both modes
     - 8 ps uncertainty
     - +5.0 ps
     - S
   * - Scan shift mode
     - 16 balanced chains
     - 16 chains of 612 and 613 flops shift in simulation
     - O
   * - Port budgets
     - as 1.0
     - met, port registers within 16.9 ps of the mean arrival
     - S, O
   * - Sustained throughput
     - 18 cycles an atom
     - 18.000, and 18.000 between spread atoms with drops mixed in (5,284
       cycles for ``range_mixed``)
     - B, S
   * - Placed cells
     - about 45,000
     - 45,821 placed, 37,165 synthesized
     - S
   * - Utilization
     - die as 1.0
     - 65.6% routed
     - O, S
   * - SLVT share
     - at most 28%
     - 4.7%
     - O
   * - Clock-gated flops
     - at least 90%
     - 96.9%
     - O
   * - Idle standard-cell power
     - at most 15%
     - 3.4% (0.872 of 25.301 mW)
     - O
   * - Clock slew at registers, typical
     - 60 ps
     - 49.1 ps
     - S
   * - Static IR drop
     - at most 2%
     - 0.71% worst rail
     - S
   * - Coverage, mutants
     - 90% each, 85% and 70%
     - 100% and 97.9%, 29 of 30 and 18 of 20
     - S

Power under the workload is 83.1 mW at the typical corner.

Clean-checkout run
~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of commit b6de6b4 rebuilt releases 1.0
and 1.1 in 80 minutes. Both sign-off runs with the release bars ended in
``SIGNOFF PASS``, the own checks and the four-state runs of both passed, and
the committed views and integration figures came out unchanged (run record
11, section "Clean-checkout run").

Release 1.0
-----------

Release 1.0, at commit 9abaa37, is the block as chip integration takes it,
cut from the layout of run record 09. It is signed off at 1.0 GHz on
``core_clk`` and 400 MHz on ``fab_clk``, in functional and scan shift mode,
at the slow and fast corners, with every check of the sign-off command
passing and nothing pending. The RTL was frozen at commit 3359726. Two
reviews after the freeze changed it, as the specification lists in its
sections "Changes after the second review" and "Changes after the third
review".

Views
~~~~~

``make signoff`` builds every view below from a clean checkout.
*Acamar-CSE integration notes* tell an integrator how to use them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Make target
   * - Layout
     - ``build/views/acamar_cse.gds`` (SRAM cells empty, since their layouts
       come with the chip's merge)
     - ``make views``
   * - Abstract
     - ``views/acamar_cse.lef``, committed
     - ``make views``, then ``make views-commit``
   * - Timing models, slow and fast corner
     - ``views/acamar_cse_slow.lib``, ``views/acamar_cse_fast.lib``,
       committed
     - ``make views``, then ``make views-commit``
   * - Signed-off netlist
     - ``build/views/acamar_cse.v``
     - ``make views``
   * - Parasitics (one set of rules serves both corners)
     - ``build/views/acamar_cse.spef``
     - ``make views``
   * - Constraints of both modes
     - ``build/views/acamar_cse_func.sdc``,
       ``build/views/acamar_cse_shift.sdc``
     - ``make views``
   * - Power and port timing figures
     - *Acamar-CSE integration notes*, section "Hand-off views"
     - ``make integration-figures``

Sign-off
~~~~~~~~

Each figure comes from the layout of run records 09 and 10, which the release
run rebuilt unchanged. ``S`` figures come from the release run's whole
sign-off and are the same as those of the recorded run, and ``O`` and ``B``
figures from the own checks and the testbench runs inside the release run.

.. list-table::
   :header-rows: 1
   :widths: 24 28 38 10

   * - Target
     - Limit
     - Result
     - From
   * - Setup at SS, 0.63 V, 100 C, functional mode
     - 1.0 GHz on ``core_clk``, 30 ps uncertainty, 5% OCV
     - +28.0 ps (worst path between ``core_clk`` registers, in the weight
       unit)
     - S
   * - Hold at the fast corner, both modes
     - 8 ps uncertainty
     - +5.9 ps
     - S
   * - ``fab_clk``, asynchronous
     - 400 MHz, 75 ps
     - met (45 of 45 slack items pass)
     - S
   * - Scan shift mode
     - 100 MHz, 16 balanced chains
     - timed at 10 ns, and 16 chains of 609 and 610 flops shift in
       simulation
     - S, O
   * - Port budgets
     - particle 400 ps, grid 500 ps, AHB 1.1 ns
     - met, with the port registers within 12.0 ps of the mean arrival
       (limit 50 ps)
     - S
   * - Sustained throughput, 12 lanes
     - 18 cycles an atom (goal)
     - 18.000 (workload and overlap runs)
     - B, S
   * - Overlapping-atom run
     - bit-exact, 18 cycles an atom
     - 18.000, 4,977 cycles for 216 atoms in 72 chains
     - B
   * - Placed cells
     - about 45,000, what the frozen RTL gives (the first plan had 50,000)
     - 45,096 placed, 36,795 synthesized (at most 135,000)
     - O, S
   * - Outline
     - 1.4:1, 54% at start, die at most 16,430 um2 (goal)
     - 151.686 x 108.270 um (1.401:1), 16,423 um2, 54.0% at the floorplan,
       65.1% routed
     - F, O, S
   * - Pin edges
     - particle west, grid east, AHB and interrupt south
     - as specified (floorplan check)
     - F
   * - Signal routing
     - M1 to M7
     - M2 to M7 (M1 holds only cell pins and rails), nothing above M7
     - S
   * - SLVT share
     - at most 28% of cells
     - 4.7%
     - O
   * - Clock-gated flops
     - at least 90%
     - 97.1%
     - O
   * - Idle standard-cell power, typical
     - at most 15% of sustained
     - 3.3% (0.826 of 25.227 mW)
     - O
   * - Static IR drop
     - at most 2% per rail
     - VDD 0.46%, VSS 0.71%
     - S
   * - Clock slew at registers, typical
     - 60 ps
     - 40.4 ps
     - S
   * - DRC, LVS, router
     - no marker
     - 0 judged DRC markers, 0 opens and shorts in the metal trace, 0 router
       violations
     - S
   * - Line and branch coverage
     - 90% each
     - 100% and 97.9%
     - S
   * - Mutants caught, all and control
     - 85% and 70%
     - 29 of 30 and 18 of 20
     - S

Full power under the workload is 83.0 mW at the typical corner. Of this,
58.4 mW are the macros' estimates (2.5 mW for each grid SRAM and 0.8 mW for
the table, as the limits state, plus their Liberty power). The integration
notes give the power figures with their runs and windows, and the port timing
of the hand-off models.

Clean-checkout run
~~~~~~~~~~~~~~~~~~

Release 1.0 was rebuilt from a clean checkout of commit 9abaa37 and ended in
``SIGNOFF PASS acamar_cse: 30 passed`` with the record compared and both
goals met. The own checks, the four-state reset run and the integration
figures followed (run record 10).

What the figures leave out
--------------------------

Two items are pending, in ``tb/pending``. They are the register checks of
the equivalence of releases 1.2 and 1.3, tool rows that the sections on those
releases explain. Nothing else is pending in any release. The sign-off
configurations of 1.0 to 1.3 now hold the crossing check to the macros'
pins, so at this commit they fail it at the table macro, row AC's fault;
at commit 5c907ef they run as released. The figures and
checks have these known limits:

* Releases 1.0 to 2.0 have the faults of rows AA to AC of *Design review*
  (an enable written before a core reset enables the core after it, a
  discard leaves the atoms spread before it in the banks, and a core reset
  can cut a table write at the macro's pins), and 1.0 to 1.3 also that of
  row AD (a write that took ERROR can land after a core reset of four
  cycles). Release 2.1 mends all four; a chip with an earlier release takes
  2.1.
* The released scan script finds a synchronizer's first stages only among
  flops fed by scan flops of the other clock, so it never counts the fab
  flop fed by the reset synchronizer, which stays off the chains. The
  layouts of 1.0 to 1.3 pass sign-off's crossing check, so no chain's fab
  segment ends on that flop there. The grade's own script counts it.
* The SRAMs have typical-only timing and power views (derated by 10% in
  timing), so every path through them and the power and IR-drop figures are
  estimates.
* ASAP7 has no LVS deck, so sign-off traced the GDS's metal to the cells'
  pins and extracted no device. Its DRC deck ran on 36 of the die's 176
  windows. No metal fill was added.
* The assertion of the core reset reaches the control registers' synchronous
  reset and the clock-gate enables without a synchronizer, as the plan
  intends. The crossing check takes it on its written reason and does not
  verify it.
* 919 of 30,591 compare points of the RTL check (inside the lane
  multipliers) rest on 20,000 random cycles, not on a proof.
* Three mutants survive sign-off's draw. One is a stall path of the weight
  unit that 12 lanes never take, and two shorten or lengthen the retirement
  guard of an event, which the ports show only as a synchronizer resolving
  late. The verification plan argues each, and a white-box check of the
  project bench that fails with its condition forced backs each.
* The white-box checks (masked route halves, one table master, a done event
  meeting its W1C write, the weight stall, the table read hold and the event
  guard) build only in the project's bench (``make bench``, which continuous
  integration runs), not in the sign-off bench, which also runs netlists.
  ``ATOM_COUNT`` saturation is shown by ``make bench-long``, outside the
  sign-off bench, whose runs are capped in number and time.
* Synchronizers that resolve a cycle late are modelled only in the project
  bench (``make bench`` runs every run at ten seeds with a model that delays
  a change by one edge at random), and only at the timings that those runs
  meet. Scan capture is not tested. *Verification plan*, section "Not
  tested, or only in part", lists these.
* Release 1.2 closes the lack of spare cells that 1.0 and 1.1 had, and
  release 1.3 closes the lack of a metal-only change made with them. Its fix
  was found by query, moved a spare flop's clock pin to another leaf, and was
  signed off with ``base_layers`` and V6 to M9 kept against the 1.2
  database. After it, the 31 spare flops left are all on ``core_clk``, so a
  later fix in the fab domain needs a lockup latch in its chain or new base
  layers. Seven gates of the AHB group hang from M7 through their tie net and
  cannot be freed without changing M7.
* Sign-off's register check leaves 27 of the 31 spare flops of 1.3
  undecided, as it does for 1.2, so release 1.3 also ends in ``SIGNOFF
  OPEN`` with a tool row of its own. Its equivalence stand-in reads a copy of
  the netlist in which the fix's spare flop bears the name of the register
  that it holds, because the checker pairs registers by name and found no
  proof without it.
* Case S of the review (a driver that sets bit 3 by read, modify and write
  starts a second discard) stays in every release: the stray discard drops
  the step that the core meets next. In releases 1.3 and 2.0 it can instead
  leave a resent step's atoms in the banks, which release 2.1 clears.
* The fix puts two more gates on ``ahb_hrdata[3]``, up to 125 ps at the slow
  corner, within the AHB budget, and the 1.3 timing models show it.
* A second mutant draw on the 1.3 copy (seed 13) left one survivor in
  ``cse_bank`` (``request`` stuck at 1 loading ``stage1_address``). No port
  can tell it from the design, because the address it loads is read only
  with ``stage1_valid``, and ``make bank-survivor`` shows this by a proof on
  the bank and a side-by-side simulation (*Verification plan*, section
  "Release 1.3"). Sign-off still counts it as a survivor, within the bars.
* Sign-off's register check leaves 28 of the 32 spare flops of 1.2
  undecided, so release 1.2 ends in ``SIGNOFF OPEN`` with that one tool row
  and is not signed off with the release bars. Its stand-ins are an
  equivalence proof of the 1.2 netlist against the 1.1 RTL by the
  equivalence checker that also runs on the placed netlist, and the spare
  check. Sign-off's own proof against the 1.1 netlist covers every output,
  clock, reset and macro input and every register but the spare flops.
* The worst hold of 1.2 and 1.3 is +3.3 ps at the fast corner, on the scan
  link out of a spare flop in bank channel 0, against +5.0 ps in 1.1. The
  spare flops' scan links add 628 um of scan wire, up to 88 um for one spare
  whose chain's stripe has no group near it.
* In release 1.1 the running drop count ignores atoms dropped under
  ``CTRL.discard``, but the pop of the discarded step's marker clears that
  count anyway, so no run can show the guard (the verification plan lists
  it).
* The ECO's endpoint search judged the next state of about 110 tensor and
  weight registers equal to 1.0 on random cycles only, since its solver ran
  out of time on the restructured arithmetic, and left their cones alone.
  Sign-off's equivalence check of the ECO netlist with the 1.1 netlist then
  proved every register.
* 465 of the cells that the ECO adds are hold buffers. They sit on the copied
  input cones of the particle buffer, whose ports have no minimum input
  delay, on the scan and data inputs of the new flops, and on rerouted nets
  into the weight unit's held fields, where the 1.0 layout had a few ps of
  hold slack. 255 released flops changed chain to keep the 16 chains within
  one flop, and their places did not change.
* The placed design has 45,096 cells at 12 lanes, the top of the accepted
  range. The first plan counted about 50,000, and the plan now takes what the
  frozen RTL gives. No logic was added to reach either figure (run record 00
  counts the first netlist unit by unit).
