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
Release 2.1 is the current release of both: the RTL of 2.0 with three
repairs of the core reset, the discard and the table port, laid out once at
833 ps with the same outline and pins, and signed off at 1.2 GHz and at
1.0 GHz with the 1.0 GHz part's limits and constraints.

<img src="doc/layout.png" width="480" alt="routed layout of acamar_cse">

The routed layout of release 1.0 (151.7 x 108.3 um): the table SRAM at the
west edge, the eight grid banks in four facing pairs around their pipeline
channels, the particle port west, the grid port east and the control port
south. Drawn by `make layout-picture` from the final DEF of that release.
The routed layout of release 2.1, with the same outline, pins and macro
places, is [doc/layout-2.1.png](doc/layout-2.1.png), drawn by `make
grade-layout-picture`.

## Releases

| Release | Commit | Run records | Sign-off verdict |
|---|---|---|---|
| 1.0 | 9abaa37 | [10](runs/10-release-1.0.rst) | SIGNOFF PASS, 30 passed, signed off with the release bars |
| 1.1 | e6d329e | [11](runs/11-release-1.1.rst) | SIGNOFF PASS, 31 passed, signed off with the release bars |
| 1.2 | 9e7b6ac | [12](runs/12-spare-cells.rst), [13](runs/13-release-1.2.rst) | SIGNOFF OPEN, 30 passed, open on a tool row (equiv), not signed off with the release bars |
| 1.3 | 6eddcf9 | [14](runs/14-metal-fix.rst), [15](runs/15-release-1.3.rst) | SIGNOFF OPEN, 30 passed, open on a tool row of its own (equiv), not signed off with the release bars |
| 2.0 | 70ed478 | [16](runs/16-grade-first-pass.rst), [17](runs/17-release-2.0.rst), [18](runs/18-grade-bench.rst) | SIGNOFF PASS, 31 passed, signed off with the release bars |
| 2.1, 1.2 GHz | c554c0a | [19](runs/19-release-2.1.rst) | SIGNOFF PASS, 30 passed, with the record, on the working tree's build |
| 2.1, 1.0 GHz | c554c0a | [19](runs/19-release-2.1.rst) | SIGNOFF PASS, 30 passed, with the record, on the working tree's build |

At this commit `make signoff` builds release 2.1 from synthesis, from a copy
of the 1.3 sources with the RTL patches of `grade/rtl/` and the bench
patches of `grade/tb/`, with the constraints, synthesis script and layout
scripts of `grade/`, and signs it off with `signoff/acamar_cse_1200mhz.toml`
(the grade's locked limits) and `signoff/acamar_cse_1000mhz.toml` (the
1.0 GHz part's locked limits and constraints). Releases 1.0 to 2.0 are built
by the make rules that stay in the tree, as a clean checkout of commit
5c907ef runs them: there `make signoff` rebuilt all five in 82 minutes with
the verdicts above (run record 18). At this commit the configurations of
1.0 to 1.3 fail the crossing check, which now holds the table macro's pins
(row AC of *Design review*). A release is named by its commit, because only
the branch lands, not its tags.
*Release notes* ([doc/release_notes.rst](doc/release_notes.rst)) describe
each release with its views, figures and runs.

## Targets and results

The current release is 2.1, one layout for the 1.0 GHz part and the 1.2 GHz
grade. `S` marks a figure from the release's whole sign-off run with the
record at that clock, `O` one from the own checks and stand-ins on the same
build, and `B` one from the testbench runs (run record
[19](runs/19-release-2.1.rst)). Figures that touch the SRAMs rest on their
typical-only timing and power views and are estimates. The limits at 1.0 GHz
are the locked limits of the part; those at 1.2 GHz are the same with
`core_clk` at 833 ps and the macros' power scaled by 1.2.

| Target | Limit | 2.1 at 1.0 GHz | From | 2.1 at 1.2 GHz | From |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, functional mode | the clock on core_clk, 30 ps uncertainty, 5% OCV | +195.1 ps | S | +28.1 ps, in the tensor unit | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +4.2 ps, on a scan link in bank 2 | S | +4.2 ps | S |
| fab_clk, asynchronous | 400 MHz, 75 ps | met | S | met | S |
| Scan shift mode | 100 MHz, 16 balanced chains | 16 chains of 623 and 624 flops shift in simulation | O | the same layout | O |
| Port budgets | particle 400 ps, grid 500 ps, AHB 1.1 ns outside the block, port registers within 50 ps (41.7 ps at 1.2 GHz) | met, port registers within 12.4 ps of the mean arrival | S | met, within 12.4 ps | S |
| Reset force of atom_ready and the grid outputs | 1.2 GHz: 433 ps and 333 ps | met | S | 277.8 ps and at most 212.6 ps from the pin | O, S |
| Sustained throughput, 12 lanes | 18 cycles an atom (goal) | 18.000 | B, S | 18.000, 15 ns an atom | B, S |
| Overlapping-atom run | bit-exact, 18 cycles an atom | 4,977 cycles for 216 atoms | B | 4,977 cycles | B |
| Cells | about 45,000 placed | 38,027 synthesized | S | the same | S |
| Outline | 1.4:1, 54% at start, die at most 16,430 um2 (goal) | 151.686 x 108.270 um, 16,423 um2, frozen against 1.3, 68.2% routed | O, S | the same | O, S |
| Pin edges, floorplan and scan targets | particle west, grid east, AHB and interrupt south | pins, pin order and outline of 1.3 (frozen check), floorplan and scan check met | O, S | the same | O, S |
| Via windows for the chain's supply vias | every M6 strap | 768 windows open in the abstract | O | the same | O |
| Signal routing | M1 to M7 | M2 to M7, 0 router markers | S | the same | S |
| SLVT share | at most 28% of cells | 8.2% | O | the same | O |
| Clock-gated flops | at least 90% | 98.0% | O | the same | O |
| Idle standard-cell power, typical | at most 15% of sustained | 3.3% (0.885 of 26.837 mW) | O | 3.2% (1.017 of 32.163 mW) | O |
| Static IR drop | at most 2% per rail | 0.75% worst rail | S | 0.90% worst rail | S |
| Clock slew at registers, typical | 60 ps | 39.3 ps | S | 39.3 ps | S |
| DRC, LVS, router | no marker | passed, 0 router markers | S | passed | S |
| Equivalence | with the synthesized netlist and RTL | passed, all 9,989 registers | S | passed | S |
| Line and branch coverage | 90% each | 100% and 98.1% | S | the same | S |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 18 of 20 | S | the same | S |
| Testbench runs | every run passes | 12 of 12 in sign-off; the project bench's 13 runs with `reset_table` and their 130 late runs | B, S | the same at 833 ps | B, S |

Power under the workload is 84.8 mW at 1.0 GHz and 101.5 mW at 1.2 GHz at
the typical corner.

## What is open

| Release | Open item |
|---|---|
| 2.1 | No clean-checkout `make signoff` of 2.1 has run: its figures come from the build of the working tree (run record 19), and continuous integration's run is the only one from a clean clone. |
| 2.1 | The grid macro's released behavioural model takes two edges 833 ps apart within one nanosecond for one edge and gives a false X; 2.1 uses its own copy of the model at both clocks. |
| 2.1 | At 833 ps three core periods make one fab period, so the runs at that clock meet fewer phases of `fab_clk` against `core_clk` than those at 1 ns. The `reset_table` run needs the bench's white-box table master check, so it runs in `make grade-bench` and `make grade-bench-1000mhz` and not in sign-off's bench or on the netlists. |
| 2.1 | Case S of *Design review*: a driver that sets bit 3 by read, modify and write can start a second discard, which drops the next step whole. Only the rule of the integration notes guards against it. |
| 1.0 to 2.0 | The faults of rows AA to AC of *Design review*, and in 1.0 to 1.3 that of row AD, which 2.1 mends. The sign-off configurations of 1.0 to 1.3 now hold the crossing check to the macros' pins and fail it at the table macro (row AC); their make rules and configurations as released run at commit 5c907ef, which `make signoff` no longer builds. |
| 1.3 | Sign-off's register check leaves 27 of the 31 spare flops undecided, so the run ends in `SIGNOFF OPEN` on a tool row in `tb/pending`. Its stand-ins pass at 5c907ef. |
| 1.2 | Sign-off's register check leaves 28 of the 32 spare flops undecided, so the run ends in `SIGNOFF OPEN` on a tool row in `tb/pending`. Its stand-ins pass at 5c907ef. |
| 1.3 | A second mutant draw on the 1.3 copy (seed 13) left one survivor in `cse_bank` (`request` stuck at 1 loading `stage1_address`). No port can see it, which `make bank-survivor` shows by a proof on the bank and a side-by-side simulation. |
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
| `bash .ci/run` | The landing checks, as continuous integration runs them (`make ci`): the model self-test and cases, the function checks of release 2.1 at 1.2 and at 1.0 GHz (`make grade-function` and `make grade-function-1000mhz`: the copy's model and cases, and the lock, design, bench, coverage and mutant checks of each configuration), the project bench at 1.0 GHz with late synchronizers, the unit benches, synthesis, the layout through placement, equivalence of the placed netlist with the RTL, the floorplan and scan check and the own checks' self-tests of 1.0, and the grade's synthesis, placement, early sign-off and floorplan and scan check with the window check. It ends with a line `N passed, N failed`. |
| `make signoff` | Release 2.1 from a clean checkout: its layout and hand-off views, the two whole sign-off runs side by side (1.2 and 1.0 GHz, with the release bars), the own checks, idle power at both clocks, both four-state reset runs at both periods, the spare, window and abstract checks with their self-tests, the port path tables and the integration figures, the project bench at both periods with its late runs and the long run, the comparison of its bench at 1 ns with the 1.3 bench, `make grade-before` and the `cse_bank` survivor check. Releases 1.0 to 2.0 are built at commit 5c907ef. |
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
| `make spares-function` | Release 1.2: the configuration's lock and design checks, the view comparison with 1.1 and the self-tests of the comparison and the spare check. |
| `make metal-src`, `make metal-synth` | Release 1.3: the copy of the 1.1 sources with the patches of `eco/release-1.3/` in `build/metal/src`, and its synthesis by the release's own script. |
| `make metal-gds`, `make metal-views` | Release 1.3: the metal stage on the final 1.2 database, the final files, GDS, hand-off views and the lists of spares used and left. |
| `make metal-signoff` | Release 1.3: the whole sign-off of `signoff/acamar_cse_metal.toml`, then the own checks and both four-state reset runs on the 1.3 layout in the 1.3 copy, the spare check and the equivalence stand-in with its self-test. |
| `make metal-function` | Release 1.3: the model and cases of the copy, the sign-off's function checks of the 1.3 configuration, the view comparison with 1.2 and the self-tests of the comparison and the spare check (continuous integration runs this). |
| `make grade-src`, `make grade-synth` | Release 2.1: the copy of the 1.3 sources with the patches of `grade/rtl/` and `grade/tb/` and the grade's constraints, scripts and grid macro model in `build/grade/src`, and its synthesis at 833 ps. |
| `make grade-gds`, `make grade-views`, `make grade-views-commit` | Release 2.1: floorplan with the 1.0 outline and the 1.3 pins, power grid with via windows, placement with the spare groups, clock tree, routing, final files and GDS; the hand-off views and the list of via windows, and their copy into `views/release-2.1/`. |
| `make grade-endpoints`, `make grade-endpoints-final` | Release 2.1: failing endpoints by unit and class, each unit's worst slack and the port path tables, on the placement and on the final layout. |
| `make grade-function`, `make grade-function-1000mhz` | Release 2.1: the copy's model and cases, and the lock, design, bench, coverage and mutant checks of the configuration at 1.2 GHz, and at 1.0 GHz (continuous integration runs both). |
| `make grade-signoff-full`, `make grade-signoff-full-1000mhz` | Release 2.1: the whole sign-off of `signoff/acamar_cse_1200mhz.toml`, and of `signoff/acamar_cse_1000mhz.toml`, with the release bars. |
| `make grade-checks`, `make grade-reset-x`, `make grade-check-spares`, `make grade-check-windows` | Release 2.1: the own checks and the floorplan and scan check on the final layout, both four-state reset runs, the spare check, and the via window check of the committed abstract (with `-selftest`: on the 1.3 abstract and on a copy with one window covered). |
| `make grade-bench`, `make grade-bench-1000mhz`, `make grade-bench-long` | Release 2.1: the project bench on the grade's copy, spare wrapper included, with its white-box checks: every run of the grade and `reset_table`, then each again at ten seeds with late-resolving synchronizers, at 833 ps and on a copy at 1 ns; and the long run. |
| `make grade-before` | Release 2.1: the runs `reset_enable` and `discard_partial` must fail on copies of the 2.0 and 1.3 sources with the grade's bench, `reset_table` on the 1.3 copy, and the crossing check on the placed 2.0 netlist at the table macro's pins. |
| `make grade-frozen-reference` | Writes `views/release-1.3/acamar_cse_frozen.def`, the outline, rows, pins and macros of the final 1.3 DEF that sign-off's frozen check compares with (needs the 1.3 layout, built at 5c907ef). |
| `make grade-bench-compare` | Release 2.1: the 1.3 bench and the grade's patched bench on two copies of the 1.3 sources at 1 ns, every run and its late seeds, whose logs must be the same (with `-selftest`: on a copy of the logs with one outcome changed). |

The build needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. OpenROAD and KLayout draw the pictures and merge the GDS, the z3 solver
decides the endpoints of the release 1.1 ECO that random cycles do not, and
Verilator, gcc, Python 3, Tcl and GNU make do the rest. The ASAP7 kit is read
where the installed flow keeps it (`$FLOW_HOME/platforms/asap7`).
`bash .ci/run` installs make, gcc, Python 3, git and Tcl from the
distribution when they are missing, and fails at once when `signoff`,
Verilator, OpenROAD or Yosys is missing. In a clean clone of c554c0a, with
an empty `HOME`, it ended `15 passed, 0 failed` in 10 minutes (592 s, run
record 19), most of them the function checks of release 2.1 at both clocks
on its whole bench.

## Documents

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)),
the number formats ([doc/arithmetic.rst](doc/arithmetic.rst)), the ports and
registers ([doc/interface.rst](doc/interface.rst)), the floorplan and power
grid, the constraints, the integration notes, the review table, the
verification plan ([doc/verification.rst](doc/verification.rst)) and the
release notes ([doc/release_notes.rst](doc/release_notes.rst)). The runs
that decided something are recorded in [runs/](runs/README.rst).
