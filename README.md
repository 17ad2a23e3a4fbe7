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
Release 2.0 is a 1.2 GHz grade of 1.3 for chips that run `core_clk` at 833
ps, so that an atom takes 15 ns: the same function and pins, laid out anew
from synthesis with the outline, pins and pin order of the 1.0 GHz part, and
spare cells of its own in both clock domains.

<img src="doc/layout.png" width="480" alt="routed layout of acamar_cse">

The routed layout of release 1.0 (151.7 x 108.3 um): the table SRAM at the
west edge, the eight grid banks in four facing pairs around their pipeline
channels, the particle port west, the grid port east and the control port
south. Drawn by `make layout-picture` from the final DEF of that release.
The routed layout of release 2.0, with the same outline, pins and macro
places, is [doc/layout-2.0.png](doc/layout-2.0.png), drawn by `make
grade-layout-picture`.

## Releases

| Release | Commit | Run records | Sign-off verdict |
|---|---|---|---|
| 1.0 | 9abaa37 | [10](runs/10-release-1.0.rst) | SIGNOFF PASS, 30 passed, signed off with the release bars |
| 1.1 | e6d329e | [11](runs/11-release-1.1.rst) | SIGNOFF PASS, 31 passed, signed off with the release bars |
| 1.2 | 9e7b6ac | [12](runs/12-spare-cells.rst), [13](runs/13-release-1.2.rst) | SIGNOFF OPEN, 30 passed, open on a tool row (equiv), not signed off with the release bars |
| 1.3 | 6eddcf9 | [14](runs/14-metal-fix.rst), [15](runs/15-release-1.3.rst) | SIGNOFF OPEN, 30 passed, open on a tool row of its own (equiv), not signed off with the release bars |
| 2.0 | 70ed478 | [16](runs/16-grade-first-pass.rst), [17](runs/17-release-2.0.rst), [18](runs/18-grade-bench.rst) | SIGNOFF PASS, 31 passed, signed off with the release bars |

The five releases are built by `make signoff` from one checkout: the 1.0
layout from `rtl/`, which stays as released, release 1.1 from a copy with the
four patches of `eco/`, release 1.2 by the spare stage of `spares/` on the
final 1.1 database, release 1.3 by the metal stage of `eco/release-1.3/`
on the final 1.2 database, from a copy of the 1.1 sources with the patches of
that folder, and release 2.0 from synthesis, from a copy of the 1.3 sources
with the RTL patches of `grade/rtl/` and the bench patches of `grade/tb/`,
with the constraints, synthesis script and layout scripts of `grade/`. Releases 1.0 to 1.3 are signed off by their own
configurations with the same locked limits (`signoff/acamar_cse.toml`,
`signoff/acamar_cse_eco.toml`, `signoff/acamar_cse_spares.toml` and
`signoff/acamar_cse_metal.toml`), and 2.0 by
`signoff/acamar_cse_1200mhz.toml` with the grade's locked limits. A
release is named by its commit, because only the branch lands, not its tags.
The verdicts above are those of `make signoff THREADS=8` from a clean
checkout of 70ed478, which rebuilt all five releases in 82 minutes with no
committed file changed (run record 18); 1.0 to 1.3 came out as in run record 15, with
their committed views unchanged.
*Release notes* ([doc/release_notes.rst](doc/release_notes.rst)) describe
each release with its views, figures and runs.

## Targets and results

The current releases are 1.3 (1.0 GHz) and 2.0 (1.2 GHz). `S` marks a figure
from the release's whole sign-off run with the record, `O` one from the own
checks and stand-ins on the same build, and `B` one from the testbench runs
inside the whole run (run records [15](runs/15-release-1.3.rst) and
[18](runs/18-grade-bench.rst)). Figures that touch the SRAMs rest on their
typical-only timing and power views and are estimates. The limits of 2.0 are
those of 1.0 with `core_clk` at 833 ps and the macros' power scaled by 1.2.

| Target | Limit | 1.3 result | From | 2.0 result | From |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, functional mode | 1.0 GHz (2.0: 1.2 GHz) on core_clk, 30 ps uncertainty, 5% OCV | +28.5 ps | S | +25.9 ps, `grid_ready` to the drain | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +3.3 ps, on a spare flop's scan link | S | +6.6 ps, on a scan link in the particle input | S |
| fab_clk, asynchronous | 400 MHz, 75 ps | met | S | met | S |
| Scan shift mode | 100 MHz, 16 balanced chains | 16 chains of 614 and 615 flops shift in simulation | O | 16 chains of 623 and 624 flops shift in simulation | O |
| Port budgets | particle 400 ps, grid 500 ps, AHB 1.1 ns outside the block, port registers within 50 ps | met, port registers within 18.1 ps of the mean arrival | S | met, within 13.9 ps; from the pin 201.2 ps (grid) and 235.5 ps (particle) against about 270 and 370 ps | S, O |
| Reset force of atom_ready and the grid outputs | 2.0: 433 ps and 333 ps | (1 ns bound) met | S | 306.8 ps and at most 229.3 ps | O, S |
| Sustained throughput, 12 lanes | 18 cycles an atom (goal) | 18.000 | B, S | 18.000, 15 ns an atom | B, S |
| Overlapping-atom run | bit-exact, 18 cycles an atom | 4,977 cycles for 216 atoms in 72 chains, as in 1.0 | B | 4,977 cycles | B |
| Cells | about 45,000 placed | 46,348, none added in 1.3 | S | 38,464 synthesized, 49,737 placed with buffers and the tree | O |
| Outline | 1.4:1, 54% at start, die at most 16,430 um2 (goal) | 151.686 x 108.270 um and 16,423 um2 as in 1.0, 66.0% routed | O, S | the same outline (frozen against 1.3), 68.6% routed | O, S |
| Pin edges, floorplan and scan targets | particle west, grid east, AHB and interrupt south | pins and outline of 1.2 (view comparison), floorplan and scan check met on the final 1.3 layout | O | pins, pin order and outline of 1.3 (frozen check and abstract check), floorplan and scan check met | O, S |
| Via windows for the chain's supply vias | every M6 strap (2.0) | none: the 1.3 abstract covers 475 of the 768 windows of 2.0 | O | 768 windows open in the abstract, check and self-test pass | O |
| Signal routing | M1 to M7 | the fix on M2 to M6, with V6 to M9 held from 1.2 by the frozen check | S | M2 to M7, 0 router markers | S |
| SLVT share | at most 28% of cells | 4.6% | O | 9.4% | O |
| Clock-gated flops | at least 90% | 96.9% | O | 98.0% | O |
| Idle standard-cell power, typical | at most 15% of sustained | 3.4% (0.874 of 25.343 mW) | O | 3.5% (1.120 of 32.376 mW) | O |
| Static IR drop | at most 2% per rail | 0.71% worst rail | S | 0.79% worst rail | S |
| Clock slew at registers, typical | 60 ps | 49.1 ps | S | 40.5 ps | S |
| DRC, LVS, router | no marker | passed, 0 router markers | S | passed, 0 router markers | S |
| Equivalence | with the synthesized netlist and RTL | RTL check passed, register check open on 27 spare flops, stand-ins pass | S, O | passed, all 9,986 registers with the 66 spare flops | S |
| Line and branch coverage | 90% each | 100% and 97.9% | S | 100% and 98.0% | S |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 18 of 20 | S | 29 of 30 and 18 of 20 | S |
| Testbench runs | every run passes | 12 of 12 | B, S | 12 of 12 at 833 ps, and the project bench's 13 runs with `reset_table` at ten late seeds | B, S |

Power under the workload is 83.2 mW for 1.3 (1.0 GHz) and 101.7 mW for 2.0
(1.2 GHz) at the typical corner.

## What is open

| Release | Open item |
|---|---|
| 2.0 | The grid macro's released behavioural model takes two edges 833 ps apart within one nanosecond for one edge and gives a false X; the grade uses its own copy of the model. Releases 1.0 to 1.3, at 1 ns, keep theirs. |
| 2.0 | At 833 ps three core periods make one fab period, so the grade's runs meet fewer phases of `fab_clk` against `core_clk` than those at 1 ns (the `ahb` run's pulses at the nominal period 4 instead of 8). The `reset_table` run needs the bench's white-box table master check, so it runs in `make grade-bench` and not in sign-off's bench or on the netlists. |
| 1.0 to 1.3 | A core reset that falls just as a TABLE access starts can let the core serve the access during the clear that follows the reset, while the fab side answers it with ERROR, so a write that took ERROR can still land in the table. The grade's bench run `reset_table` found it on the 1.3 RTL at 1 ns with a core reset of four cycles, the shortest that the specification allows, with synchronizers on time and at all ten late seeds (run record 18). Integration avoids it by holding `core_rst_n` low for at least nine core cycles (9 ns), or five with synchronizers that never resolve late, a figure without margin. Release 2.0 has the fix (row Y); for the 1.0 GHz part it would be a release of its own. |
| 1.3 | Sign-off's register check leaves 27 of the 31 spare flops undecided, so the run ends in `SIGNOFF OPEN` on a tool row in `tb/pending`. Its stand-ins pass. `make metal-equiv` proves the 1.3 netlist equal to the 1.3 RTL on a copy in which the fix's spare flop bears the name of the register that it holds, because the checker pairs registers by name, and `make metal-check-spares` checks every spare. |
| 1.3 | The 31 spare flops left are all on `core_clk`, so a later fix in the fab domain needs a lockup latch in its chain or new base layers. Seven gates of the AHB group hang from M7 through their tie net and cannot be freed without changing M7. |
| 1.3 | A second mutant draw on the 1.3 copy (seed 13) left one survivor in `cse_bank` (`request` stuck at 1 loading `stage1_address`). No port can see it, which `make bank-survivor` shows by a proof on the bank and a side-by-side simulation; sign-off counts it as a survivor within the bars. |
| 1.3 | Case S of *Design review* has a worse variant. With other timing, the stray discard of a driver that sets bit 3 by read, modify and write leaves a resent step's atoms in the banks, and the next brick drains as if whole. Only the rule of the integration notes guards against it, and no bench run keeps that timing. |
| 1.2 | Sign-off's register check leaves 28 of the 32 spare flops undecided, so the run ends in `SIGNOFF OPEN` on a tool row in `tb/pending`, and a run with the release bars fails on it. Its stand-ins pass. `make spares-equiv` proves the 1.2 netlist equal to the 1.1 RTL, and `make spares-check-spares` checks every spare. |
| 1.2, 1.3 | The worst hold is +3.3 ps at the fast corner, on the scan link out of a spare flop in bank channel 0, against +5.0 ps in 1.1. |
| 1.1 | The running drop count ignores atoms dropped under `CTRL.discard`, but the pop of the discarded step's marker clears that count anyway, so no run can show the guard. |

The known limits of the figures and checks, such as the SRAMs' typical-only
views, the missing LVS deck and the surviving mutants, are listed in *Release
notes*, section "What the figures leave out".

## Building and testing

Every result is built from the committed files into `build/`, which may be a
link to a cache folder. `make` runs each stage only when the content of its
inputs has changed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks, as continuous integration runs them (`make ci`): the model self-test and cases, the function checks of release 2.0 (`make grade-function`: the copy's model and cases, and the lock, design, bench, coverage and mutant checks of the grade's configuration), the spare release's function checks (`make spares-function`), the project bench at 1.0 GHz with late synchronizers, the unit benches, synthesis, the layout through placement, equivalence of the placed netlist with the RTL, the floorplan and scan check and the own checks' self-tests of 1.0, and the grade's synthesis, placement, early sign-off and floorplan and scan check with the window check. It ends with a line `N passed, N failed`. |
| `make signoff` | The layouts of the five releases from a clean checkout, their hand-off views, the five whole sign-off runs side by side (1.0, 1.1 and 2.0 with the release bars, 1.2 and 1.3 without them while their tool rows stand), then for each release the own checks, both four-state reset runs and the integration figures, the model and case checks of the 1.1 copy, for 1.2 and 1.3 the spare check and the equivalence stand-in, for 2.0 the spare, abstract and window checks, the port path tables, the project bench and the comparison of its bench at 1 ns with the 1.3 bench, and the long bench run, the early sign-off of 1.0 and the `cse_bank` survivor check. |
| `make bench`, `make bench-lanes` | The testbench's runs at 12 lanes, then each again at ten seeds with late-resolving synchronizers; and the runs at each of 6 to 11 lanes. |
| `make bench-long` | The long run of 65,537 atoms in one step, for `ATOM_COUNT` saturation. |
| `make unit` | The unit testbenches of the datapath and a top-level smoke run. |
| `make reset-x`, `make reset-x-netlist` | The four-state reset run on the RTL, and on the final netlist. |
| `make gds` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO round, final database and GDS. |
| `make views`, `make views-commit` | The hand-off views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the constraints of both modes. The second copies the abstract LEF and both Liberty models into `views/`, where sign-off compares them with the built ones, and must run after every new layout. |
| `make integration-figures` | Writes the tables of `doc/integration_figures.rst` from the views, the idle check and the whole run's report. |
| `make checks` | The own checks on the final layout: SLVT share, gated flops, utilization, skew and insertion delay, idle power, scan shift, and the floorplan and scan check on the final DEF. |
| `make eco-src`, `make eco-synth` | Release 1.1: the patched copy of the sources in `build/eco/src`, and its synthesis by the release's own script. |
| `make eco-gds`, `make eco-views` | Release 1.1: endpoints, the ECO stage on the final 1.0 database, fill and final files, GDS and hand-off views. |
| `make eco-signoff` | Release 1.1: the whole sign-off of `signoff/acamar_cse_eco.toml` with the release bars, then the own checks and the four-state reset run on the 1.1 layout and RTL, and the 1.1 integration figures. `make signoff` runs these steps too. |
| `make eco-function`, `make eco-bench` | Release 1.1: the model and cases of the copy with the sign-off's function checks, and the copy's project bench with its white-box checks, late synchronizers, other lane counts and long run. |
| `make spares-gds`, `make spares-views` | Release 1.2: the spare stage on the final 1.1 database, fill and final files, GDS, hand-off views and the list of spares. |
| `make spares-signoff` | Release 1.2: the whole sign-off of `signoff/acamar_cse_spares.toml`, then the own checks and both four-state reset runs on the 1.2 layout in the 1.1 copy, the spare check, the equivalence stand-in and the 1.2 integration figures. |
| `make spares-function` | Release 1.2: the configuration's lock and design checks, the view comparison with 1.1 and the self-tests of the comparison and the spare check (continuous integration runs this). |
| `make metal-src`, `make metal-synth` | Release 1.3: the copy of the 1.1 sources with the patches of `eco/release-1.3/` in `build/metal/src`, and its synthesis by the release's own script. |
| `make metal-gds`, `make metal-views` | Release 1.3: the metal stage on the final 1.2 database, the final files, GDS, hand-off views and the lists of spares used and left. |
| `make metal-signoff` | Release 1.3: the whole sign-off of `signoff/acamar_cse_metal.toml`, then the own checks and both four-state reset runs on the 1.3 layout in the 1.3 copy, the spare check and the equivalence stand-in with its self-test. |
| `make metal-function` | Release 1.3: the model and cases of the copy, the sign-off's function checks of the 1.3 configuration, the view comparison with 1.2 and the self-tests of the comparison and the spare check (continuous integration runs this). |
| `make grade-src`, `make grade-synth` | Release 2.0: the copy of the 1.3 sources with the patches of `grade/rtl/` and `grade/tb/` and the grade's constraints, scripts and grid macro model in `build/grade/src`, and its synthesis at 833 ps. |
| `make grade-gds`, `make grade-views`, `make grade-views-commit` | Release 2.0: floorplan with the 1.0 outline and the 1.3 pins, power grid with via windows, placement with the spare groups, clock tree, routing, final files and GDS; the hand-off views and the list of via windows, and their copy into `views/release-2.0/`. |
| `make grade-endpoints`, `make grade-endpoints-final` | Release 2.0: failing endpoints by unit and class, each unit's worst slack and the port path tables, on the placement and on the final layout. |
| `make grade-function` | Release 2.0: the copy's model and cases, and the lock, design, bench, coverage and mutant checks of the grade's configuration (continuous integration runs this). |
| `make grade-signoff-full` | Release 2.0: the whole sign-off of `signoff/acamar_cse_1200mhz.toml` with the release bars. |
| `make grade-checks`, `make grade-reset-x`, `make grade-check-spares`, `make grade-check-windows` | Release 2.0: the own checks and the floorplan and scan check on the final layout, both four-state reset runs, the spare check, and the via window check of the committed abstract (with `-selftest`: on the 1.3 abstract and on a copy with one window covered). |
| `make grade-bench` | Release 2.0: the project bench on the grade's copy, spare wrapper included, with its white-box checks: every run of the grade and `reset_table`, then each again at ten seeds with late-resolving synchronizers. |
| `make grade-bench-compare` | Release 2.0: the 1.3 bench and the grade's patched bench on two copies of the 1.3 sources at 1 ns, every run and its late seeds, whose logs must be the same (with `-selftest`: on a copy of the logs with one outcome changed). |

The build needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. OpenROAD and KLayout draw the pictures and merge the GDS, the z3 solver
decides the endpoints of the release 1.1 ECO that random cycles do not, and
Verilator, gcc, Python 3, Tcl and GNU make do the rest. The ASAP7 kit is read
where the installed flow keeps it (`$FLOW_HOME/platforms/asap7`).
`bash .ci/run` installs make, gcc, Python 3, git and Tcl from the
distribution when they are missing, and fails at once when `signoff`,
Verilator, OpenROAD or Yosys is missing. In a clean clone of baba295, with
an empty `HOME`, it ended `15 passed, 0 failed` in 8 minutes (476 s, run
record 18), about 200 s of them the grade's function checks on its whole
bench.

## Documents

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)),
the number formats ([doc/arithmetic.rst](doc/arithmetic.rst)), the ports and
registers ([doc/interface.rst](doc/interface.rst)), the floorplan and power
grid, the constraints, the integration notes, the review table, the
verification plan ([doc/verification.rst](doc/verification.rst)) and the
release notes ([doc/release_notes.rst](doc/release_notes.rst)). The runs
that decided something are recorded in [runs/](runs/README.rst).
