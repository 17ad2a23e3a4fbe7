# Acamar-CSE

Acamar-CSE is the charge-spreading engine of a molecular dynamics ASIC. Each
time step it takes the node's atoms over a valid/ready port, spreads every
atom's charge onto a 16x16x8 brick of the long-range mesh with a separable
Gaussian kernel (216 grid points an atom, bit-exact against a C model), and at
the end-of-step marker streams the brick to the mesh convolution block in
1,024 cycles. It is one flat ASAP7 macro, `acamar_cse`, closed at 1.0 GHz at
the slow corner, with twelve multiply lanes, eight 128x64 two-port grid SRAMs
and one 64x28 Gaussian table SRAM behind a 32-bit AHB-Lite control port.
Release 1.1 adds a range guard at the particle input: an atom whose footprint
would leave the brick is dropped and counted in `DROP_COUNT`, and `IRQ` bit 2
reports it. It is made as a functional ECO on the routed 1.0 layout.
Release 1.2 adds 494 spare cells in 33 groups to the base layers of 1.1, so
that a later fix can be made in metal alone, and changes no function.
Release 1.3 adds `CTRL.range_irq_enable` (bit 3), which lets `IRQ.range`
drive `irq_done` only while it is set, so a driver written for 1.0 gets the
interrupt behaviour of 1.0 again. It is made in metal alone on the 1.2
layout, with eight of its spare cells.

<img src="doc/layout.png" width="480" alt="routed layout of acamar_cse">

The routed layout (151.7 x 108.3 um): the table SRAM at the west edge, the
eight grid banks in four facing pairs around their pipeline channels, the
particle port west, the grid port east and the control port south. Drawn by
`make layout-picture` from the final DEF of the run in the table below.

## Status

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | 9abaa37 | [10](runs/10-release-1.0.rst) | The block as chip integration takes it, signed off with the release bars. |
| 1.1 | e6d329e | [11](runs/11-release-1.1.rst) | The range guard, as a functional ECO on the routed 1.0 database, with its own sign-off configuration. |
| 1.2 | 9e7b6ac | [12](runs/12-spare-cells.rst), [13](runs/13-release-1.2.rst) | Spare cells in the base layers, as a stage on the final 1.1 database, with its own sign-off configuration. SIGNOFF OPEN, not signed off with the release bars: one item is open on the sign-off command's side (below). |
| 1.3 | 6eddcf9 | [14](runs/14-metal-fix.rst), [15](runs/15-release-1.3.rst) | The range interrupt enable, made in metal alone on the final 1.2 database with its spare cells, with its own sign-off configuration. SIGNOFF OPEN, not signed off with the release bars: one item is open on the sign-off command's side, as for 1.2 (below). |

The four releases are built by `make signoff` from one checkout: the 1.0
layout from `rtl/`, which stays as released, release 1.1 from a copy with the
four patches of `eco/`, release 1.2 by the spare stage of `spares/` on the
final 1.1 database, and release 1.3 by the metal stage of `eco/release-1.3/`
on the final 1.2 database, from a copy of the 1.1 sources with the patches of
that folder. Each is signed off by its own configuration with the same
locked limits (`signoff/acamar_cse.toml`, `signoff/acamar_cse_eco.toml`,
`signoff/acamar_cse_spares.toml` and `signoff/acamar_cse_metal.toml`). The commit of a release is named in the
table, because only the branch lands, not its tags.

Release 1.0 was rebuilt from a clean checkout of commit 9abaa37 and ended in
`SIGNOFF PASS acamar_cse: 30 passed` with the record compared and both goals
met, followed by the own checks, the four-state reset run and the
integration figures (run record [10](runs/10-release-1.0.rst)). The RTL was
frozen at commit 3359726. Two reviews after the freeze changed it, as the
specification lists in its sections "Changes after the second review" and
"Changes after the third review". Figures that touch the SRAMs rest on their
typical-only timing and power views and are estimates.

Release 1.1 is described in the specification's section "Release 1.1" and
signed off as run record [11](runs/11-release-1.1.rst) gives. `make signoff`
from a clean checkout of commit b6de6b4 then rebuilt both releases in 80
minutes: both sign-off runs with the release bars ended in SIGNOFF PASS, the
own checks and the four-state runs of both passed, and the committed views
and integration figures came out unchanged (run record 11, section
"Clean-checkout run").

Release 1.2 is described in the specification's section "Release 1.2" and
recorded in run records [12](runs/12-spare-cells.rst) and
[13](runs/13-release-1.2.rst). `make signoff THREADS=8` from a clean
checkout of commit 9e7b6ac rebuilt all three releases in 96 minutes and ended
in `SIGNOFF PASS acamar_cse: 30 passed`, `SIGNOFF PASS acamar_cse_eco: 31
passed` (both with the release bars) and `SIGNOFF OPEN acamar_cse_spares: 30
passed; open: equiv`, with the lock and the records compared for all three.
The own checks, the floorplan and scan check and both four-state runs passed
on all three layouts, and the committed views and integration figures came
out unchanged. The open item of 1.2 is a tool row, explained below, and a run
of 1.2 with the release bars fails on it.

Release 1.3 is described in the specification's section "Release 1.3" and
recorded in run records [14](runs/14-metal-fix.rst) and
[15](runs/15-release-1.3.rst). `make signoff THREADS=8` from a clean
checkout of commit 6eddcf9 rebuilt all four releases in 110 minutes and ended
in `SIGNOFF PASS acamar_cse: 30 passed`, `SIGNOFF PASS acamar_cse_eco: 31
passed` (both with the release bars), `SIGNOFF OPEN acamar_cse_spares: 30
passed; open: equiv` and `SIGNOFF OPEN acamar_cse_metal: 30 passed; open:
equiv`, with the lock and the records compared for all four. The own checks,
the floorplan and scan check, both four-state runs, the spare checks and the
equivalence stand-ins passed, and the committed views and integration
figures came out unchanged. The open item of 1.3 is a tool row of its own,
like that of 1.2.

## Release 1.0

Release 1.0 is the block as chip integration takes it, cut from the layout of
record 09 at commit 9abaa37. It is signed off at 1.0 GHz on `core_clk` and
400 MHz on `fab_clk`, in functional and scan shift mode, at the slow and fast
corners, with every check of the sign-off command passing and nothing
pending. `make signoff` builds every view below from a clean checkout.

| View | File | Make target |
|---|---|---|
| Layout | `build/views/acamar_cse.gds` (SRAM cells empty, their layouts come with the chip's merge) | `make views` |
| Abstract | `views/acamar_cse.lef`, committed | `make views`, then `make views-commit` |
| Timing models, slow and fast corner | `views/acamar_cse_slow.lib`, `views/acamar_cse_fast.lib`, committed | `make views`, then `make views-commit` |
| Signed-off netlist | `build/views/acamar_cse.v` | `make views` |
| Parasitics (one set of rules serves both corners) | `build/views/acamar_cse.spef` | `make views` |
| Constraints of both modes | `build/views/acamar_cse_func.sdc`, `build/views/acamar_cse_shift.sdc` | `make views` |
| Power and port timing figures | `doc/integration_figures.rst` | `make integration-figures` |

The integration notes tell an integrator how to use them. The figures leave
out what the next section lists, and above all the SRAMs' typical-only views
make every SRAM path, the power and the IR drop estimates.

## Release 1.1

Release 1.1 keeps the 1.0 layout and changes only what the range guard needs.
`make eco-src` copies the released sources into `build/eco/src` and applies
the patches of `eco/` (RTL, reference model, cases and testbench). The copy's
RTL is synthesized by the release's own script, and `eco/endpoints.py`
compares that netlist with the 1.0 netlist. Every register, clock-gate enable
and output port whose function differs is an endpoint, and the ECO stage
(`eco/layout.tcl`, `make eco-layout`) copies the 1.1 cone of each into the
routed 1.0 database, removes the released logic that then drives nothing,
hangs the new flops on leaves of the released clock tree, stitches them into
the scan chains and routes only the touched nets. Start cells keep their
places. The 1.0 finishing script then fills the rows and writes the final
files.

| ECO figure | Value |
|---|---|
| Endpoints | 203: the D pins of 118 released and 51 new registers, 15 gate enables, 18 outputs and one enable in front of a new flag |
| Cells copied from the 1.1 netlist | 738 |
| New registers and clock gates | 51 scan flops, and 6 copies of released gates for the held counts |
| Released cells removed | 551 |
| Clock gates renamed to their 1.1 names | 3 |
| Cells added, moved, resized (sign-off) | 1,279 (465 of them hold buffers), 0, 0 |
| Nets rerouted (sign-off) | 3,146 |
| Scan chains | 16 of 612 or 613 flops; 255 released flops changed chain, none moved |

| View | File | Make target |
|---|---|---|
| Layout | `build/eco/views/acamar_cse.gds` | `make eco-views` |
| Abstract, timing models | `views/release-1.1/`, committed | `make eco-views`, then `make eco-views-commit` |
| Netlist and parasitics | `build/eco/views/acamar_cse.v`, `build/eco/views/acamar_cse.spef` | `make eco-views` |
| Power and port timing figures | `doc/integration_figures_1.1.rst` | `make eco-integration-figures` |

Release 1.1 is signed off with the same bars as 1.0: on the build of commit
e6d329e, the whole run of its configuration with the release bars ended in
`SIGNOFF PASS acamar_cse_eco: 31 passed` with the record compared, and the own checks and the
four-state reset run passed on the 1.1 layout and RTL (run record
[11](runs/11-release-1.1.rst)). Where a figure differs from 1.0's:

| Target | Limit | 1.1 result | From |
|---|---|---|---|
| Setup at SS, functional mode | 1.0 GHz on core_clk | +28.4 ps | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +5.0 ps | S |
| Scan shift mode | 16 balanced chains | 16 chains of 612 and 613 flops shift in simulation | O |
| Port budgets | as 1.0 | met, port registers within 16.9 ps of the mean arrival | S, O |
| Sustained throughput | 18 cycles an atom | 18.000, and 18.000 between spread atoms with drops mixed in (5,284 cycles for `range_mixed`) | B, S |
| Placed cells | about 45,000 | 45,821 placed, 37,165 synthesized | S |
| Utilization | die as 1.0 | 65.6% routed | O, S |
| SLVT share | at most 28% | 4.7% | O |
| Clock-gated flops | at least 90% | 96.9% | O |
| Idle standard-cell power | at most 15% | 3.4% (0.872 of 25.301 mW) | O |
| Clock slew at registers, typical | 60 ps | 49.1 ps | S |
| Static IR drop | at most 2% | 0.71% worst rail | S |
| Coverage, mutants | 90% each; 85% and 70% | 100% and 97.9%; 29 of 30 and 18 of 20 | S |

Power under the workload is 83.1 mW at the typical corner. The constraints
are those of 1.0. The layout picture of 1.1
(`doc/layout-1.1.png`, `make eco-layout-picture`) looks like the one above,
since the ECO's cells sit among the released ones.

## Release 1.2

Release 1.2 keeps the function, pins, outline and constraints of 1.1 and adds
spare cells to the base layers, so that a later fix can be made in metal
alone. The spare stage (`spares/layout.tcl`, `make spares-layout`) runs on
the final 1.1 database with every start cell locked. It places groups of 14
or 15 RVT cells on a grid of about 20 um, one group inside each bank channel
and one beside the AHB unit and `cse_ctrl`, ties every input low, hangs each
spare flop on a gated clock leaf of its own domain, stitches the flops two to
a chain, and routes and repairs only the nets that it touched. The 1.0
finishing script then fills the rows and writes the final files. *Floorplan
and power grid*, section "Spare cells", describes the groups and how a
metal-only fix uses them.

| Spare figure | Value |
|---|---|
| Groups | 33: 26 on the grid, 4 in the bank channels, 2 beside the AHB unit and `cse_ctrl`, 1 in a gap above the table macro |
| Spare cells | 494: 429 gates (inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2, MAJ and hold cells), 32 scan flops and 33 tie-low cells |
| Distance from a start cell to its nearest group | 8.2 um at the median, 16.3 um at worst |
| Cells added, moved, resized, removed (sign-off) | 527 (494 spares and 33 hold buffers), 0, 0, 0 |
| Nets rerouted (sign-off) | 263 |
| Scan chains | 16 of 614 or 615 flops, two spares in each; no released flop changed chain |

| View | File | Make target |
|---|---|---|
| Layout | `build/spares/views/acamar_cse.gds` | `make spares-views` |
| Abstract, timing models, list of spares | `views/release-1.2/`, committed | `make spares-views`, then `make spares-views-commit` |
| Netlist and parasitics | `build/spares/views/acamar_cse.v`, `build/spares/views/acamar_cse.spef` | `make spares-views` |
| Compatibility with 1.1, figures, spare groups | `doc/integration_1.2.rst`, `doc/integration_figures_1.2.rst`, `doc/spares_1.2.rst` | `make spares-compare-views`, `make spares-integration-figures`, `make spares-table` |

The 1.2 abstract has the pins and outline of 1.1, and its timing models have
the same arcs, no table value moving by more than 4.2 ps (`make
spares-compare-views`).

The whole run of the 1.2 configuration passed every check but one, which is
open on the sign-off command's side: its register check leaves 28 of the 32
spare flops undecided, because they have no counterpart in the 1.1 netlist
and the command has no setting for registers added in layout. `tb/pending`
holds it as a tool row, so the run ends in `SIGNOFF OPEN` and release 1.2 is
not signed off with the release bars. Two own checks stand in: the
equivalence checker of the placed netlist proves the 1.2 netlist equal to the
1.1 RTL with `scan_en` held at 0 (`make spares-equiv`), and `make
spares-check-spares` shows that every spare input is tied, no spare gate
drives a net and every spare flop's output reaches one scan input alone.
The figures, from run records [12](runs/12-spare-cells.rst) and
[13](runs/13-release-1.2.rst):

| Target | Limit | 1.2 result | From |
|---|---|---|---|
| Setup at SS, functional mode | 1.0 GHz on core_clk | +28.5 ps | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +3.3 ps, on a spare flop's scan link | S |
| Scan shift mode | 16 balanced chains | 16 chains of 614 and 615 flops shift in simulation | O |
| Port budgets | as 1.0 | met, port registers within 16.8 ps of the mean arrival | S, O |
| Sustained throughput | 18 cycles an atom | 18.000 | B, S |
| Placed cells | about 45,000 | 46,348 (45,821 of 1.1 and 527 added) | S |
| Utilization | die as 1.0 | 66.0% routed | O |
| SLVT share | at most 28% | 4.6% | O |
| Clock-gated flops | at least 90% | 96.9%, the spare flops among them | O |
| Idle standard-cell power | at most 15% | 3.4% (0.872 of 25.342 mW) | O |
| Clock slew at registers, typical | 60 ps | 49.1 ps | S |
| Static IR drop | at most 2% | 0.71% worst rail | S |
| Equivalence | with the 1.1 netlist and RTL | RTL check passed; register check open on 28 spare flops, stand-ins pass | S, O |
| Coverage, mutants | 90% each; 85% and 70% | 100% and 97.9%; 29 of 30 and 18 of 20 | S |
| Floorplan and scan targets | as 1.0 | met on the final 1.2 layout | O |

Power under the workload is 83.2 mW at the typical corner. The layout
picture of 1.2 is `doc/layout-1.2.png` (`make spares-layout-picture`).

## Release 1.3

Release 1.3 adds `CTRL.range_irq_enable` (bit 3, reset 0, cleared by a fab
reset and kept through a core reset). `irq_done` is high while
`CTRL.irq_enable` is set together with `IRQ.done`, `IRQ.core_reset`, or
`IRQ.range` with bit 3 set, and `IRQ.range` and `DROP_COUNT` behave as in
1.1. A 1.0 driver writes 0 to bit 3 and gets the interrupt of 1.0, and a 1.1
driver sets it. Drivers write `CTRL` whole from their own copy (*Integration
notes of release 1.3*). The specification's section "Release 1.3" describes
the fix, and run record [14](runs/14-metal-fix.rst) the metal stage.

The fix is made the way a block on a mask set is fixed, in metal alone on
the final 1.2 database with its fill. `eco/release-1.3/connect.tcl` finds the
logic that it joins by query and takes the nearest free spares: the AHB
group's fab spare flop, whose clock pin moves to the free-running `fab_clk`
leaf of the `CTRL` flops, and seven gates beside it. Nets that only lost pins
are trimmed, the nets that gained pins are routed again on M2 to M6 (the
clock leaf on M5 and M6) with every other net held, and M7 with its vias is
unchanged. Nothing is placed, removed, resized or legalized.

| Metal fix figure | Value |
|---|---|
| Spares used | 8 of 494: `spare_0_0_flop1` (SDFHx1) and INVx1, INVx2, NAND2x2, NOR2x1, NOR2x2, AOI22x1, OAI22x1 of grid group 0 |
| Spares left | 486, 31 of them flops, all on `core_clk` (`views/release-1.3/spares_left.tsv`) |
| Cells added, removed, moved, resized (sign-off) | 0, 0, 0, 0, base layers unchanged |
| Nets rerouted (sign-off) | 21: 17 routed again and 4 trimmed |
| Layers that differ from 1.2 | M1 to M6 and V1 to V5 (new masks); V6 to M9 held by the frozen check |
| Hold buffers added | none |

| View | File | Make target |
|---|---|---|
| Layout | `build/metal/views/acamar_cse.gds` | `make metal-views` |
| Abstract, timing models, lists of spares used and left | `views/release-1.3/`, committed | `make metal-views`, then `make metal-views-commit` |
| Netlist and parasitics | `build/metal/views/acamar_cse.v`, `build/metal/views/acamar_cse.spef` | `make metal-views` |
| Compatibility with 1.2, drivers, spares used, figures | `doc/integration_1.3.rst`, `doc/integration_figures_1.3.rst` | `make metal-compare-views`, `make metal-integration-figures` |
| Picture of the spare groups with the used spares | `doc/spares-1.3.png` | `make metal-spares-picture` |

The 1.3 abstract has the pins, outline and M7 obstructions of 1.2 (`make
metal-compare-views`). Its timing models have the same arcs, and
`ahb_hrdata[3]` is up to 125 ps later at the slow corner, since it passes
two more gates.

The whole run of the 1.3 configuration passed every check but one, the same
as in 1.2: sign-off's register check leaves 27 of the 31 spare flops that 1.3
keeps undecided, while it proves `spare_0_0_flop1` against the register
that it holds. `tb/pending` holds it as a tool row keyed to 1.3, so the run
ends in `SIGNOFF OPEN` and release 1.3 is not signed off with the release
bars. Two own checks stand in: the equivalence checker of the placed netlist
proves the 1.3 netlist equal to the 1.3 RTL with `scan_en` held at 0 (`make
metal-equiv`, which fails on the 1.2 netlist), and `make metal-check-spares`
shows that every spare left is tied and unloaded and every used spare has
the connections of the fix's list. The figures, from the whole sign-off run
with the record in run record [15](runs/15-release-1.3.rst):

| Target | Limit | 1.3 result | From |
|---|---|---|---|
| Setup at SS, functional mode | 1.0 GHz on core_clk | +28.5 ps | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +3.3 ps, on a spare flop's scan link as in 1.2 | S |
| Scan shift mode | 16 balanced chains | 16 chains of 614 and 615 flops shift in simulation | O |
| Port budgets | as 1.0 | met, port registers within 18.1 ps of the mean arrival | S |
| Sustained throughput | 18 cycles an atom | 18.000 | B, S |
| Placed cells | as 1.2 | 46,348, none added | S |
| Utilization | die as 1.0 | 66.0% routed | O |
| SLVT share | at most 28% | 4.6% | O |
| Clock-gated flops | at least 90% | 96.9% | O |
| Idle standard-cell power | at most 15% | 3.4% (0.874 of 25.343 mW) | O |
| Clock slew at registers, typical | 60 ps | 49.1 ps | S |
| Static IR drop | at most 2% | 0.71% worst rail | S |
| Equivalence | with the 1.3 resynthesized netlist and RTL | RTL check passed; register check open on 27 spare flops, stand-ins pass | S, O |
| Coverage, mutants | 90% each; 85% and 70% | 100% and 97.9%; 29 of 30 and 18 of 20 | S |
| Floorplan and scan targets | as 1.0 | met on the final 1.3 layout | O |

Power under the workload is 83.2 mW at the typical corner.

## Targets and results

Each figure comes from the layout of records 09 and 10, which the release
run rebuilt unchanged: `S` from the release run's whole sign-off (the same
figures as the recorded run), `O` from the own checks (`make checks`) in the
release run, `B` from the testbench runs inside it, `F` from the floorplan.

| Target | Limit | Result | From |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, functional mode | 1.0 GHz on core_clk, 30 ps uncertainty, 5% OCV | +28.0 ps (worst path between core_clk registers, in the weight unit) | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +5.9 ps | S |
| fab_clk, asynchronous | 400 MHz, 75 ps | met (45 of 45 slack items pass) | S |
| Scan shift mode | 100 MHz, 16 balanced chains | timed at 10 ns, and 16 chains of 609 and 610 flops shift in simulation | S, O |
| Port budgets | particle 400 ps, grid 500 ps, AHB 1.1 ns | met, with the port registers within 12.0 ps of the mean arrival (limit 50 ps) | S |
| Sustained throughput, 12 lanes | 18 cycles an atom (goal) | 18.000 (workload and overlap runs) | B, S |
| Overlapping-atom run | bit-exact, 18 cycles an atom | 18.000, 4,977 cycles for 216 atoms in 72 chains | B |
| Placed cells | about 45,000, what the frozen RTL gives (the first plan had 50,000) | 45,096 placed, 36,795 synthesized (at most 135,000) | O, S |
| Outline | 1.4:1, 54% at start; die at most 16,430 um2 (goal) | 151.686 x 108.270 um (1.401:1), 16,423 um2, 54.0% at the floorplan, 65.1% routed | F, O, S |
| Pin edges | particle west, grid east, AHB and interrupt south | as specified (floorplan check) | F |
| Signal routing | M1 to M7 | M2 to M7 (M1 holds only cell pins and rails), nothing above M7 | S |
| SLVT share | at most 28% of cells | 4.7% | O |
| Clock-gated flops | at least 90% | 97.1% | O |
| Idle standard-cell power, typical | at most 15% of sustained | 3.3% (0.826 of 25.227 mW) | O |
| Static IR drop | at most 2% per rail | VDD 0.46%, VSS 0.71% | S |
| Clock slew at registers, typical | 60 ps | 40.4 ps | S |
| DRC, LVS, router | no marker | 0 judged DRC markers, 0 opens and shorts in the metal trace, 0 router violations | S |
| Line and branch coverage | 90% each | 100% and 97.9% | S |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 18 of 20 | S |

Full power under the workload is 83.0 mW at the typical corner, of which
58.4 mW are the macros' estimates (2.5 mW for each grid SRAM and 0.8 mW for
the table, as the limits state, plus their Liberty power). The integration
notes give the power figures with their runs and windows, and the port
timing of the hand-off models.

## What the figures leave out

Two items are pending, in `tb/pending`: the register checks of the
equivalence of releases 1.2 and 1.3, tool rows that the sections on those
releases explain. Nothing else is pending in any release. These limits of the figures and checks are
known:

- The SRAMs have typical-only timing and power views (derated by 10% in
  timing), so every path through them and the power and IR-drop figures are
  estimates.
- ASAP7 has no LVS deck, so sign-off traced the GDS's metal to the cells'
  pins and extracted no device. Its DRC deck ran on 36 of the die's 176
  windows. No metal fill was added.
- The assertion of the core reset reaches the control registers' synchronous
  reset and the clock-gate enables without a synchronizer, as the plan
  intends; the crossing check takes it on its written reason and does not
  verify it.
- 919 of 30,591 compare points of the RTL check (inside the lane
  multipliers) rest on 20,000 random cycles, not on a proof.
- Three mutants survive sign-off's draw: a stall path of the weight unit that
  12 lanes never take, and two that shorten or lengthen the retirement guard
  of an event, which the ports show only as a synchronizer resolving late.
  The verification plan argues each, and a white-box check of the project
  bench that fails with its condition forced backs each.
- The white-box checks (masked route halves, one table master, a done event
  meeting its W1C write, the weight stall, the table read hold and the event
  guard) build only in the project's bench (`make bench`, which continuous
  integration runs), not in the sign-off bench, which also runs netlists.
  `ATOM_COUNT` saturation is shown by `make bench-long`, outside the sign-off
  bench, whose runs are capped in number and time.
- Synchronizers that resolve a cycle late are modelled only in the project
  bench (`make bench` runs every run at ten seeds with a model that delays a
  change by one edge at random), and only at the timings that those runs
  meet. Scan capture is not tested. The verification plan lists these in its
  section "Not tested, or only in part".
- Release 1.2 closes the lack of spare cells that 1.0 and 1.1 had, and
  release 1.3 closes the lack of a metal-only change made with them: its fix
  was found by query, moved a spare flop's clock pin to another leaf, and
  was signed off with `base_layers` and V6 to M9 kept against the 1.2
  database. After it, the 31 spare flops left are all on `core_clk`, so a
  later fix in the fab domain needs a lockup latch in its chain or new base
  layers. Seven gates of the AHB group hang from M7 through their tie net
  and cannot be freed without changing M7.
- Sign-off's register check leaves 27 of the 31 spare flops of 1.3
  undecided, as it does for 1.2, so release 1.3 also ends in `SIGNOFF OPEN`
  with a tool row of its own. Its equivalence stand-in reads a copy of the
  netlist in which the fix's spare flop bears the name of the register that
  it holds, because the checker pairs registers by name and found no proof
  without it.
- Case S of the review (a driver that sets bit 3 by read, modify and write
  starts a second discard) has a worse variant: with other timing the stray
  discard leaves a resent step's atoms in the banks, and the next brick
  drains as if whole. Only the integration notes' rule guards against it,
  and no bench run keeps that timing.
- The fix puts two more gates on `ahb_hrdata[3]`, up to 125 ps at the slow
  corner, within the AHB budget, and the 1.3 timing models show it.
- A second mutant draw on the 1.3 copy (seed 13) left one survivor in
  `cse_bank` (`request` stuck at 1 loading `stage1_address`), which no run
  covers yet. Sign-off's own draw passes.
- Sign-off's register check leaves 28 of the 32 spare flops of 1.2
  undecided, so release 1.2 ends in `SIGNOFF OPEN` with that one tool row
  and is not signed off with the release bars. Its stand-ins are an
  equivalence proof of the 1.2 netlist against the 1.1 RTL by the
  equivalence checker that also runs on the placed netlist, and the spare
  check. Sign-off's own proof against the 1.1 netlist covers every output,
  clock, reset and macro input and every register but the spare flops.
- The worst hold of 1.2 and 1.3 is +3.3 ps at the fast corner, on the scan
  link out of a spare flop in bank channel 0, against +5.0 ps in 1.1. The spare
  flops' scan links add 628 um of scan wire, up to 88 um for one spare whose
  chain's stripe has no group near it.
- In release 1.1 the running drop count ignores atoms dropped under
  `CTRL.discard`, but the pop of the discarded step's marker clears that count
  anyway, so no run can show the guard (the verification plan lists it).
- The ECO's endpoint search judged the next state of about 110 tensor and
  weight registers equal to 1.0 on random cycles only, since its solver ran
  out of time on the restructured arithmetic, and left their cones alone.
  Sign-off's equivalence check of the ECO netlist with the 1.1 netlist then
  proved every register.
- 465 of the cells that the ECO adds are hold buffers: on the copied input
  cones of the particle buffer, whose ports have no minimum input delay, on
  the scan and data inputs of the new flops, and on rerouted nets into the
  weight unit's held fields, where the 1.0 layout had a few ps of hold slack.
  255 released flops changed chain to keep the 16 chains within
  one flop; their places did not change.
- The placed design has 45,096 cells at 12 lanes, the top of the accepted
  range. The first plan counted about 50,000, and the plan now takes what the
  frozen RTL gives. No logic was added to reach either figure (run record
  [00](runs/00-trial-netlist.rst) counts the first netlist unit by unit).

## Building and testing

Every result is built from the committed files into `build/`, which may be a
link to a cache folder. `make` runs each stage only when the content of its
inputs has changed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks, as continuous integration runs them (`make ci`): model self-test and cases, the function checks of the sign-off (lock, design, bench, coverage, mutants), the project bench, the long bench run, the unit benches, synthesis, the layout through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan check, and the own checks' self-tests, and for release 1.3 `make metal-function` (which takes the place of the 1.1 copy's function checks, since the 1.3 copy holds the 1.1 change) and for release 1.2 `make spares-function`. It ends with a line `N passed, N failed`. |
| `make bench`, `make bench-lanes` | The testbench's runs at 12 lanes, then each again at ten seeds with late-resolving synchronizers; and the runs at each of 6 to 11 lanes. |
| `make bench-long` | The long run of 65,537 atoms in one step, for `ATOM_COUNT` saturation. |
| `make unit` | The unit testbenches of the datapath and a top-level smoke run. |
| `make reset-x`, `make reset-x-netlist` | The four-state reset run on the RTL, and on the final netlist. |
| `make gds` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO round, final database and GDS. |
| `make signoff` | The layouts of the four releases from a clean checkout, their hand-off views, the four whole sign-off runs side by side (1.0 and 1.1 with the release bars, 1.2 and 1.3 without them while their tool rows stand), then for each release the own checks, both four-state reset runs and the integration figures, the model and case checks of the 1.1 copy, and for 1.2 and 1.3 the spare check and the equivalence stand-in (for 1.3 with its self-test). |
| `make views` | The hand-off views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the constraints of both modes. |
| `make views-commit` | Copies the abstract LEF and both Liberty models into `views/`, where sign-off compares them with the built ones. Run it after every new layout. |
| `make integration-figures` | Writes the tables of `doc/integration_figures.rst` from the views, the idle check and the whole run's report. |
| `make checks` | The own checks on the final layout: SLVT share, gated flops, utilization, skew and insertion delay, idle power, scan shift, and the floorplan and scan check on the final DEF. |
| `make eco-src`, `make eco-synth` | Release 1.1: the patched copy of the sources in `build/eco/src`, and its synthesis by the release's own script. |
| `make eco-gds`, `make eco-views` | Release 1.1: endpoints, the ECO stage on the final 1.0 database, fill and final files, GDS and hand-off views. |
| `make eco-signoff` | Release 1.1: the whole sign-off of `signoff/acamar_cse_eco.toml` with the release bars, then the own checks and the four-state reset run on the 1.1 layout and RTL, and the 1.1 integration figures. `make signoff` ends with it. |
| `make spares-gds`, `make spares-views` | Release 1.2: the spare stage on the final 1.1 database, fill and final files, GDS, hand-off views and the list of spares. |
| `make spares-signoff` | Release 1.2: the whole sign-off of `signoff/acamar_cse_spares.toml`, then the own checks and both four-state reset runs on the 1.2 layout in the 1.1 copy, the spare check, the equivalence stand-in and the 1.2 integration figures. |
| `make spares-function` | Release 1.2: the configuration's lock and design checks, the view comparison with 1.1 and the self-tests of the comparison and the spare check (continuous integration runs this). |
| `make metal-src`, `make metal-synth` | Release 1.3: the copy of the 1.1 sources with the patches of `eco/release-1.3/` in `build/metal/src`, and its synthesis by the release's own script. |
| `make metal-gds`, `make metal-views` | Release 1.3: the metal stage on the final 1.2 database, the final files, GDS, hand-off views and the lists of spares used and left. |
| `make metal-signoff` | Release 1.3: the whole sign-off of `signoff/acamar_cse_metal.toml`, then the own checks and both four-state reset runs on the 1.3 layout in the 1.3 copy, the spare check and the equivalence stand-in with its self-test. |
| `make metal-function` | Release 1.3: the model and cases of the copy, the sign-off's function checks of the 1.3 configuration, the view comparison with 1.2 and the self-tests of the comparison and the spare check (continuous integration runs this). |
| `make eco-function`, `make eco-bench` | Release 1.1: the model and cases of the copy with the sign-off's function checks, and the copy's project bench with its white-box checks, late synchronizers, other lane counts and long run. |

The build needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. OpenROAD and KLayout draw the pictures and merge the GDS, the z3 solver
decides the endpoints of the release 1.1 ECO that random cycles do not, and
Verilator, gcc, Python 3, Tcl and GNU make do the rest. The ASAP7 kit is read where the
installed flow keeps it (`$FLOW_HOME/platforms/asap7`).

## Documents

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)),
the number formats ([doc/arithmetic.rst](doc/arithmetic.rst)), the ports and
registers ([doc/interface.rst](doc/interface.rst)), the floorplan and power
grid, the constraints, the integration notes, the review table and the
verification plan ([doc/verification.rst](doc/verification.rst)). The runs
that decided something are recorded in [runs/](runs/README.rst).
