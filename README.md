# Acamar-CSE

Acamar-CSE is the charge-spreading engine of a molecular dynamics ASIC. Each
time step it takes the node's atoms over a valid/ready port, spreads every
atom's charge onto a 16x16x8 brick of the long-range mesh with a separable
Gaussian kernel (216 grid points an atom, bit-exact against a C model), and at
the end-of-step marker streams the brick to the mesh convolution block in
1,024 cycles. It is one flat ASAP7 macro, `acamar_cse`, closed at 1.0 GHz at
the slow corner, with twelve multiply lanes, eight 128x64 two-port grid SRAMs
and one 64x28 Gaussian table SRAM behind a 32-bit AHB-Lite control port.

<img src="doc/layout.png" width="480" alt="routed layout of acamar_cse">

The routed layout (151.7 x 108.3 um): the table SRAM at the west edge, the
eight grid banks in four facing pairs around their pipeline channels, the
particle port west, the grid port east and the control port south. Drawn by
`make layout-picture` from the final DEF of the run in the table below.

## Status

The block is signed off. `make signoff` at commit d42a983 ran the whole
sign-off command on the layout built from commit c328b9b, which ended in
`SIGNOFF PASS acamar_cse: 29 passed` with the figures recorded at commit
c328b9b, and the project's own checks, the four-state reset run and the
hand-off views passed after it (run record [08](runs/08-reset-sweep.rst)). The RTL was frozen at
commit 3359726. A second review of the plan then changed it in three places
(the footprint no longer subtracts `ORIGIN`, the new output `grid_first`, and
`CTRL.discard`), and a test added with them in a fourth (the step's count and
tag keep through a core reset), which the specification lists in its section
"Changes after the second review". Figures that touch the SRAMs rest on their typical-only
timing and power views and are estimates.

## Targets and results

Each figure comes from the signed-off layout of record 08: `S` from its two
whole sign-off runs, which agree, `O` from the own checks (`make checks`) on
it, `B` from the testbench runs inside those sign-off runs, `F` from the
floorplan.

| Target | Limit | Result | From |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, functional mode | 1.0 GHz on core_clk, 30 ps uncertainty, 5% OCV | +39.2 ps (worst path between core_clk registers, in the tensor unit) | S |
| Hold at the fast corner, both modes | 8 ps uncertainty | +4.6 ps | S |
| fab_clk, asynchronous | 400 MHz, 75 ps | met (45 of 45 slack items pass) | S |
| Scan shift mode | 100 MHz, 16 balanced chains | timed at 10 ns, and 16 chains of 608 and 609 flops shift in simulation | S, O |
| Port budgets | particle 400 ps, grid 500 ps, AHB 1.1 ns | met, with the port registers within 14.8 ps of the mean arrival (limit 50 ps) | S |
| Sustained throughput, 12 lanes | 18 cycles an atom | 18.000 (workload and overlap runs) | B |
| Overlapping-atom run | bit-exact, 18 cycles an atom | 18.000, 4,977 cycles for 216 atoms in 72 chains | B |
| Placed cells | about 50,000 | 44,015, 12% under (see below) | O |
| Outline | 1.4:1, 54% at start | 151.686 x 108.270 um (1.401:1), 54.0% at the floorplan, 64.5% routed | F, O |
| Pin edges | particle west, grid east, AHB and interrupt south | as specified (floorplan check) | F |
| Signal routing | M1 to M7 | M2 to M7 (M1 holds only cell pins and rails), nothing above M7 | S |
| SLVT share | at most 28% of cells | 5.2% | O |
| Clock-gated flops | at least 90% | 98.2% | O |
| Idle standard-cell power, typical | at most 15% of sustained | 2.6% (0.652 of 24.762 mW) | O |
| Static IR drop | at most 2% per rail | VDD 0.52%, VSS 0.73% | S |
| Clock slew at registers, typical | 60 ps | 38.6 ps | S |
| DRC, LVS, router | no marker | 0 judged DRC markers, 0 opens and shorts in the metal trace, 0 router violations | S |
| Line and branch coverage | 90% each | 100% and 97.7% | S |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 17 of 20 | S |

Full power under the workload is 82.6 mW at the typical corner, of which
58.4 mW are the macros' estimates (2.5 mW for each grid SRAM and 0.8 mW for
the table, as the limits state, plus their Liberty power).

## What the figures leave out

Nothing is pending in `signoff/` or `tb/`. These limits of the figures and
checks are known:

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
- 919 of 30,531 compare points of the RTL check (inside the lane
  multipliers) rest on 20,000 random cycles, not on a proof.
- Three control mutants survive: a stall path of the weight unit that 12
  lanes never take, the hold register of the table's read data, which no idle
  read can tell apart, and one that leaves `grid_last` and `grid_first` high
  while `grid_valid` is low, where the interface leaves them undefined.
- The checks that look inside the design (masked route halves are zero, one
  table master, a done event meeting its W1C write) build only in the
  project's bench (`make bench`, which continuous integration runs), not in
  the sign-off bench, which also runs netlists. `ATOM_COUNT` saturation is
  shown by `make bench-long`, outside the sign-off bench, whose runs are
  capped in number and time.
- Not tested: scan capture, and synchronizers that resolve a cycle late,
  which the simulations never model. The verification plan lists these in
  its section "Not tested, or only in part".
- The placed design is 12% under the planned cell count with 12 lanes, the
  top of the accepted range, and no logic was added to reach the figure
  (run record [00](runs/00-trial-netlist.rst)).

## Building and testing

Every result is built from the committed files into `build/`, which may be a
link to a cache folder. `make` runs each stage only when the content of its
inputs has changed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks, as continuous integration runs them (`make ci`): model self-test and cases, the function checks of the sign-off (lock, design, bench, coverage, mutants), the project bench, the long bench run, the unit benches, synthesis, the layout through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan check, and the own checks' self-tests. It ends with a line `N passed, N failed`. |
| `make bench`, `make bench-lanes` | The testbench's runs at 12 lanes, and at each of 6 to 11. |
| `make bench-long` | The long run of 65,537 atoms in one step, for `ATOM_COUNT` saturation. |
| `make unit` | The unit testbenches of the datapath and a top-level smoke run. |
| `make reset-x` | The four-state reset run. |
| `make gds` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO round, final database and GDS. |
| `make signoff` | The layout from a clean checkout, the whole sign-off run, the own checks and the hand-off views. |
| `make views` | The hand-off views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the constraints of both modes. |
| `make checks` | The own checks on the final layout: SLVT share, gated flops, utilization, skew and insertion delay, idle power, scan shift. |

The build needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. OpenROAD and KLayout draw the pictures and merge the GDS, and Verilator,
gcc, Python 3, Tcl and GNU make do the rest. The ASAP7 kit is read where the
installed flow keeps it (`$FLOW_HOME/platforms/asap7`).

## Documents

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)),
the number formats ([doc/arithmetic.rst](doc/arithmetic.rst)), the ports and
registers ([doc/interface.rst](doc/interface.rst)), the floorplan and power
grid, the constraints, the integration notes, the review table and the
verification plan ([doc/verification.rst](doc/verification.rst)). The runs
that decided something are recorded in [runs/](runs/README.rst).
