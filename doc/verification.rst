Verification plan
=================

Acamar-CSE is checked against a bit-exact C reference model. A self-checking
top-level testbench drives the block's ports from generated cases and compares
every grid word, register value and interrupt with what the model and
*Acamar-CSE interface* require. The sign-off command runs the same testbench on
the RTL and the netlists and adds coverage, mutants and equivalence, which the
project does not implement again. A few checks of our own cover the rest: the
scan shift, the four-state reset run and the long step.

Reference model and cases
-------------------------

The model follows every rounding, saturation and wrap of *Arithmetic and unit
boundaries*. ``make check-model`` runs its hand-computed self-test, and ``make
check-cases`` generates the cases again and compares them byte for byte with
those in ``tests/cases``. The five cases (smoke, workload, overlap, extremes
and steps) are described in *Reference model*, section "Test cases". Each
holds the table, the origin, the atoms with their markers and the expected
brick of every step, so the testbench needs no model while it runs. Its own
empty steps and zero-charge atoms expect a clear brick.

Top-level testbench
-------------------

``tb/run_bench.tcl`` builds ``tb/acamar_cse_tb.sv`` in Verilator with the
options of the sign-off build and runs each ``+test`` of the ``bench`` entry in
``design.json``. A run passes only when its last line is ``BENCH PASS`` and no
line holds ``BENCH FAIL`` or a simulator error. At 12 lanes the runs must
finish within 40 s together. Most runs begin with a power-up from both resets
low and clear its ``IRQ.core_reset``. These checks watch every run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - What it checks
   * - Grid words
     - Each word taken is compared with the case's brick, and a mismatch names
       the step, word, x, y and w. ``grid_first`` must be high on word 0 only
       and ``grid_last`` on word 1023 only, and both must be low at every
       ``core_clk`` edge at which ``grid_valid`` is low. A stalled word stays
       unchanged, a drain with ``grid_ready`` high takes exactly 1,024
       cycles, and no word comes before a marker has been taken.
   * - Grid receiver
     - A model of the mesh block frames bricks by ``grid_first`` and
       ``grid_last`` alone, drops an unfinished brick when ``grid_first``
       arrives and compares every complete brick with the next expected step.
       At the end of the run its complete bricks must equal the drains, and
       its dropped bricks those that a core reset cut.
   * - Particle input
     - An atom may be taken only while the core may be enabled, with 12 core
       cycles allowed after enable is cleared for its synchronizer. No
       transfer may be taken from the edge that takes a marker to the edge
       that takes word 1023 of its brick, unless a core reset comes first or
       the marker is one that a discard drops. ``atom_ready`` and
       ``grid_valid`` must be low 10 ps after ``core_rst_n`` falls and for as
       long as it is low.
   * - AHB responses
     - ERROR takes exactly two cycles in the form the interface gives, and
       ``ahb_hreadyout`` is low or ``ahb_hresp`` high only in a data phase.
       The slave is ready with OKAY during a fab reset. Register accesses take
       no wait state, and no data phase has more than 8 at the nominal
       periods. With a slower core clock the bound grows by nine core cycles'
       worth of fab cycles, for a TABLE access that waits behind another.
   * - Interrupts
     - For each step, ``irq_done`` must rise only after the drain, and
       ``IRQ``, ``ATOM_COUNT`` and ``LAST_TAG`` must then match the step.
       ``irq_done`` follows ``IRQ`` and ``CTRL.irq_enable`` within 3 fab
       cycles, and at the end of a run ``IRQ`` must stay clear for 100 fab
       cycles.
   * - Throughput
     - Where a run measures it, ``cycles_per_atom`` from atom 16 to the last
       atom must not exceed ``ceil(216 / LANES)``. It is printed as a
       ``FIGURE`` line with the cycle counts and the windows for power.
   * - RTL assertions
     - The banks, route, drain, table, tensor and weight units assert their
       own hazards (one request a bank per cycle, lanes within reach, drain
       credits, one table master, locked tensor halves, held weight sets).
       They fire in every RTL simulation, and a failure ends the run.

Runs
----

``make bench`` runs the twelve entries of ``design.json`` at 12 lanes, and the
sign-off bench runs the same list. ``count_saturation`` runs under ``make
bench-long`` and ``reset_x`` under ``make reset-x``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - The workload case at full rate with ``grid_ready`` high. Checks the
       brick and the throughput, and gives the activity window for power.
   * - ``overlap``
     - The overlapping-atom case at full rate. Checks the brick and the
       throughput and reports ``overlap_cycles``.
   * - ``idle``
     - The smoke case enabled with no atom for 3,000 core cycles, which gives
       the idle window for power, then streamed. No atom may be taken in the
       window.
   * - ``ahb``
     - Register reset values, and ERROR for TABLE accesses and ORIGIN writes
       with the core in reset and for a TABLE read in the first cycle after
       it. W1C, reserved and read-only bits, back-to-back transfers, IDLE,
       BUSY and unselected transfers, every ERROR case, TABLE load and
       read-back, accesses refused while enabled and just after enable is
       cleared, one step watched by polling, an empty step, and the enable
       pulse at eight ``fab_clk`` phases followed by a TABLE or ORIGIN write.
       ``CTRL.discard`` written alone to the idle core must read 1 and then
       0 once taken, survive a write of 0 with ``STATUS`` reading 0x21, and
       drop the next marker. Then ``CTRL.enable`` is set and cleared 25 ns
       apart with an atom offered, at core periods of 1 ns and 10 ns, each
       at 16 phases of ``fab_clk`` 0.625 ns apart. STATUS reads and TABLE
       writes to an entry the atom reads alternate until a write is allowed.
       The pulse must reach the core, the first write must take ERROR, a
       write must be allowed whenever the read before it showed idle, and
       ``STATUS`` must stay idle after it. The step is then bit-exact with
       the entry restored.
   * - ``backpressure``
     - Seeds 1 to 3. The steps, extremes and overlap cases with random gaps,
       random data on ``atom_data`` while ``atom_valid`` is low, and
       ``grid_ready`` high 10% to 100% of the time. Overlapping atoms come
       about once in 25 cycles, so words are forwarded at every distance.
   * - ``reset_core``
     - Core resets alone: with an atom offered as the reset falls, in
       mid-drain, at each nanosecond of a TABLE write and read, held 300 fab
       cycles at each cycle of a TABLE write, and twice with atoms in the
       brick, the second during the clear. A sweep then resets the core 1 to
       8 core cycles after the edge that takes word 1023, at five phases of
       ``fab_clk``. A done event must be lost at 1 and 2 and kept from 5 on,
       or from 7 on in the late runs, and a kept one must carry its step's
       ``ATOM_COUNT`` and ``LAST_TAG``. A TABLE access met by a long reset
       must end within 4 fab edges, or 5 in the late runs. Both late bounds
       hold with ``done_request_sync`` or ``reset_state_sync`` late at every
       change, and fail when that synchronizer holds a change for two cycles.
       The table keeps its entries, and every step afterwards is bit-exact.
       Before the sweep, the core is reset while marker 0 or 1 of the steps
       case waits with the next transfer offered (an atom, or the marker of
       the empty step): 20 cycles after the marker, 500 words into its
       drain, with the last words held back, and in the cycle after word
       1023. Every later step must drain whole with its full count. At the
       end the core is reset while word 1023, and then word 0, waits on the
       grid port with ``grid_ready`` low.
   * - ``reset_fab``
     - Fab resets alone: in mid-step with a CTRL write in the first cycle
       after it, across the end of a drain with a STATUS read in the first
       cycle, after a done event, during a TABLE write and during register
       transfers. Each step is reported once, and the table is kept. Then a
       fab reset of five fab cycles falls 1 to 18 fab cycles after word 1023
       of 18 steps, and 1 to 14 fab cycles after a core reset ends. An event
       must be reported again after the fab reset if the reset came no later
       than the third fab edge after the edge that set its ``IRQ`` bit, and
       must not be reported again from the twelfth on. A reported event must
       carry its step's ``ATOM_COUNT`` and ``LAST_TAG`` and must not come
       back once cleared. Both sweeps run again at a core period of 10 ns, in
       steps of four fab cycles, with the bound of twelve fab edges grown by
       16 core cycles.
   * - ``events``
     - Four steps with ``IRQ.done`` never cleared, checking that counts and
       tags follow each event, then two steps drained while ``fab_clk`` is
       held low. Both events are reported in order once it runs again.
   * - ``test_mode``
     - ``test_mode`` high with ``scan_en`` low: a step, a core reset that
       bypasses the synchronizer, and another step.
   * - ``cut_step``
     - Recovery after a core reset, as *Acamar-CSE integration notes*,
       section "Bricks cut by a core reset", gives it. A reset after 500
       words of a drain, whose brick the receiver drops, and the step sent
       again. A step of 1,000 atoms cut after 400, with ``CTRL`` written 0,
       then 7, then 3 back to back, so the other 600 atoms and the marker
       are dropped and the workload step behind them drains alone. A
       workload step cut at 40%, discarded with enable cleared once in
       mid-discard (``STATUS`` idle and discarding) and set again without
       the bit, and then sent again. A smoke step whose marker alone is
       left, discarded and sent again. A discard with no reset, set with
       enable and written again without it one fab cycle later, at core
       periods of 1 ns and 10 ns.
   * - ``count_saturation``
     - 65,537 atoms of zero charge in one step, then the smoke step. The
       brick must be clear, ``ATOM_COUNT`` must read 65535 with the last
       atom's tag, and the next event must give the smoke step's count. It
       runs over a million core cycles, too long for the sign-off bench.
   * - ``reset_x``
     - The four-state simulator on the RTL. ``atom_ready``, ``grid_valid``,
       ``grid_last``, ``grid_first``, ``ahb_hreadyout``, ``ahb_hresp`` and
       ``irq_done`` must
       never be unknown from the third ``fab_clk`` edge through power-up and
       500 core cycles after it, and ``CTRL`` and ``STATUS`` must read back
       known values.

White-box checks
~~~~~~~~~~~~~~~~

Six checks look inside the design. The masked-half check requires zero in
every half of a bank contribution that its mask leaves out, and the overlap run
fails unless both halves were seen masked. The table-master check requires that
the host port and a weight read never use the table macro in one core cycle,
and that the host uses it only while the core is disabled and empty. The
``events`` run also clears ``IRQ.done`` once in each of sixteen empty steps, 0
to 15 core cycles after its word 1016. The bit must read set after a clear
that comes before the done event or in the same fab cycle, and clear after a
later one, and at least one clear must meet the event in one fab cycle. A late
done request synchronizer moves the event by a fab cycle at random from one
step to the next, so a sweep can pass over it. The late runs therefore repeat
the sweep until a clear has met the event, at most four times, and the
ordinary runs must meet it in the first. In the ``events`` run at late seeds 1
to 400, the first sweep met the event at 388 seeds and the second at the other
12.

The weight-stall check fails if the weight unit stalls while the run is at 12
lanes. It counts stalls at other lane counts, and a 6-lane run counts several
thousand. The table-hold check requires that the table macro's output, when a
TABLE read ends OKAY, still equals the word on ``ahb_hrdata``. The event-guard
check requires that the done and core reset events retire exactly three core
cycles after the core sees the acknowledge fall, unless the reset mark comes
first. These three back the surviving mutants below. Each run with the
white-box checks prints the stall count, the TABLE reads checked and the
guards checked.

They name RTL instances, so ``tb/run_bench.tcl`` builds them only with the
define ``BENCH_WHITE_BOX``. The sign-off command builds the same testbench for
the netlists too, where those names are gone, and leaves them out.

Surviving mutants
~~~~~~~~~~~~~~~~~

In *Second review changes, signed off*, the sign-off command's mutant check
left three of its 20 control mutants alive. On the RTL of the third review the
draw changed, and the check caught 18 of 20 control mutants and 29 of 30 over
all modules. The drain's mutant is now caught at the ports. The others change
nothing that a port can show at 12 lanes and at the nominal periods, and a
white-box check holds the condition that each rests on. Each check was seen to fail with its condition forced: the
stall check on a copy of the RTL with 11 lanes run as if it had 12, the hold
check with an extra macro read forced in the cycle of ``host_done``, and the
guard check on both event mutants.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Mutant
     - Status and reason
     - Check
   * - ``cse_drain``: ``pop`` stuck at 0 as the condition that clears
       ``grid_last``
     - Caught. ``grid_last`` stays high after word 1023 has left, with
       ``grid_valid`` low, which the interface forbids. Every run that drains
       fails on it.
     - Grid words
   * - ``cse_weight``: ``d_valid && advance`` stuck at 1 as the load
       condition of ``p_base``
     - Survives. The mutant differs only in a cycle in which the weight unit
       stalls, because ``p_valid`` follows ``d_valid`` and the base of a
       bubble is never used. At 12 lanes the tensor unit takes a weight set
       every 18 cycles, as often as the weight unit finishes one, and frees
       each set no later than the cycle in which the first weight of the
       atom two behind it arrives, so the stall never comes. At 6 lanes the
       same mutant fails ``workload`` at word 64, so ``make bench-lanes``
       covers the path.
     - weight-stall check
   * - ``cse_cdc``: ``host_done`` stuck at 1 as the load condition of
       ``read_hold`` (not drawn on the third review's RTL)
     - Survives. The hold register then follows the table macro's output in
       every cycle instead of taking it once. The output changes only on an
       access, and none can come between the host read and the end of the
       bus transfer. Weight reads need the core enabled, which a CTRL write
       behind the TABLE access can do only after that access has finished,
       and a second host access waits for the whole handshake. The mutant
       passes every run, and so does an extra macro read forced at
       ``host_done``, but the two together fail ``ahb``.
     - table-hold check
   * - ``cse_event``: the guard of the core reset event loaded with 3 in
       place of 2
     - Survives. The event retires one core cycle later. At the ports this
       is the same as an acknowledge synchronizer that resolves a cycle late,
       which the interface allows, so no port check can reject it.
     - event-guard check
   * - ``cse_event``: the done event's guard never loaded (drawn over all
       modules)
     - Survives. The event retires in the cycle after the acknowledge falls.
       The guard matters only when the core sees the acknowledge fall ahead
       of the reset mark, which needs a late synchronizer, so only the late
       runs of ``make bench`` can meet it.
     - event-guard check
   * - ``cse_ahb``: ``reset_armed`` stuck at 1 (drawn over all modules)
     - Caught. The core reset event is then reported twice after a fab reset
       at a core period of 10 ns.
     - ``reset_fab`` at 10 ns

Unit testbenches
----------------

The units were brought up on their own benches in ``tests/unit``, which
``make unit`` runs in the four-state simulator named in *Tools* (16 runs in
about 5 s at 4 threads). A run
passes when the simulation ends normally with its pass line, and fails on an
error, an assertion or a missing pass line. A smoke case with one grid word
changed made the front bench fail at that word.

==============  ================================================================
Bench           What it checks
==============  ================================================================
``bank_tb``     One bank behind a clock gate against a word array, with random
                contributions, clears and drains (seeds 1 and 2).
``route_tb``    The route's bank words and masks against the lane points that
                enter it (seeds 1 and 2).
``drain_tb``    The drain order, ``grid_last`` and the done pulse under random
                stalls (seeds 1 and 2).
``back_tb``     Route, eight banks and drain together with chains of
                overlapping atoms, brick compared (seeds 1 and 2).
``front_tb``    Table, weight unit, tensor unit and lanes on each case, with the
                products summed by the bench and compared with the case's brick.
``top_smoke``   The whole block through its ports on the smoke, workload and
                steps cases.
==============  ================================================================

Netlists and layout
-------------------

The sign-off command's function checks are the bench runs on the RTL, line and
branch coverage (at least 90% each), mutants (at least 85% of all and 70% of
control mutants caught), gate-level simulation of the synthesized and final
netlists from three random start states and from all ones, and equivalence of
the netlists with each other and with the RTL. Continuous integration also
proves the placed netlist equal to the RTL with the equivalence checker that
*Tools* names.

The scan-shift check (``make check-scan-shift``) ties both clock ports to one
100 MHz clock, holds ``test_mode`` and ``scan_en`` high and shifts random bits
through the 16 chains of the final netlist for twice the longest chain. Every
chain must deliver its input after exactly its listed length, with its listed
inversion. The idle-power check runs ``workload`` and ``idle`` on the final
netlist, and both must pass there.

=====================  ======================================================
Command                Function checks it runs
=====================  ======================================================
``make ci``            model self-test and cases, sign-off bench, coverage and
                       mutants, ``bench`` with the white-box checks,
                       ``bench-long``, ``unit``, equivalence of the placed
                       netlist
``make signoff``       for each release, the whole sign-off, ``make checks``
                       (scan shift, the idle-power runs and the floorplan
                       and scan check on the final layout) and ``reset-x``
                       on the RTL and on the final netlist
``make bench``         the twelve runs with the white-box checks, then each of
                       them with late synchronizers at seeds 1 to 10, also
                       part of the default target
``make unit``          the unit testbenches, 16 runs
``make bench-lanes``   the twelve runs at each of 6 to 11 lanes, each on a
                       copy of the RTL with that ``LANES`` default, by hand
                       only
=====================  ======================================================

In *Third review, signed off*, the sign-off bench passed 16 of 16 items and
gate-level simulation 24 of 24. Coverage was 100% of lines and 97.9% of
branches, and 29 of 30 mutants and 18 of 20 control mutants were caught.
``workload`` and ``overlap`` gave 18.000 cycles per atom and the overlap case
4,977 cycles for 216 atoms. The 16 chains of 609 and 610 flops shifted, and
``reset-x`` passed. ``make bench`` (12 runs and 120 late runs), ``make unit``,
``make bench-long`` and ``make bench-lanes`` passed at commit 9abaa37, the
last with 36, 31, 27, 24, 22 and 20 cycles an atom at 6 to 11 lanes.

Design review
-------------

Each row of *Design review* is covered by these runs, as its last column gives.

===  ===================================================================
Row  Covered by
===  ===================================================================
1    ``workload``, ``overlap``
2    ``ahb``, ``reset_fab``
3    ``reset_fab``, ``reset_core``
4    ``reset_core``, ``reset_fab``, ``events``
5    ``idle``, ``test_mode``, ``reset-x``, sign-off gate-level simulation
6    layout runs (*First route to GDS*, *Both modes in the layout*)
7    ``workload``, ``backpressure``
8    ``bench-lanes``
9    ``reset_core``
10   ``workload``, ``overlap``
11   layout runs (*Both modes in the layout*, *First whole sign-off run*)
12   ``bench-lanes``
13   ``reset_core``
14   routed netlist of *Signed-off layout*
15   none, a correction of the pages
16   every bench run
17   ``overlap`` with the masked-half check
18   ``cut_step``, and ``grid_first`` in every draining run
19   ``cut_step``
20   ``ahb`` with the table-master check
21   ``reset_core``
===  ===================================================================

Release 1.1
-----------

Release 1.1 is verified on the patched copy of the sources that ``make
eco-src`` writes to ``build/eco/src``. The 1.1 testbench, its coverage and its
mutants run there, and never on ``rtl/`` and ``tb/``, which stay those of
release 1.0. Each case of the copy carries ``drops.hex``, and at every done
event the 1.1 testbench must find ``DROP_COUNT`` equal to the step's line of
that file and ``IRQ.range`` equal to a model of the bit that the done events
set and the bus clears (a W1C of bit 2 or a fab reset). After every ``IRQ``
read, ``irq_done`` must equal ``CTRL.irq_enable`` and any ``IRQ`` bit on the
next ``fab_clk`` edge. The bench also applies the range rule of *Arithmetic and
unit boundaries* to every atom of a case and fails at load when
``drops.hex`` disagrees with it.

The sign-off bench takes twelve runs at most, and 1.0 uses all twelve. In the
1.1 list the three ``backpressure`` seeds run one after another in a single
run (``+seed=N`` still runs one), and the ``test_mode`` steps run at the end of
``reset_core`` (``+test=test_mode`` still runs them alone), which leaves room
for the three new runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it adds
   * - ``range_bounds``
     - The ``range`` case, with integer parts 1, 2, 12 and 13 on x and y and
       1, 2, 4 and 5 on z at the smallest and largest fraction, and integer
       parts whose low bits lie in range while the high bits do not (such as
       0x15 on x). The case runs as two steps (12 and 24 drops), then every
       atom again as a step of its own, where a dropped atom must leave a
       clear brick and ``DROP_COUNT`` 1, and the spread atoms' bricks must
       add up to the case's brick.
   * - ``range_only``
     - A step of 40 dropped atoms with the engine otherwise idle: the brick
       drains as zeros, ``DROP_COUNT`` reads 40 and ``IRQ`` 0x5. With done
       cleared, ``IRQ`` reads 0x4 and ``irq_done`` stays high, and a W1C of
       0x4 alone clears both. W1C writes of 0x5 and 0x4 are swept across the
       done event of a step with drops and of a step without.
   * - ``range_mixed``
     - 87 drops among 233 spread atoms at full rate (case ``range_mixed``);
       in 1.3 it runs at the end of ``range_bounds``.
       The brick, ``ATOM_COUNT``, ``LAST_TAG`` and ``DROP_COUNT`` match the
       model, and spread atoms that follow two spread atoms come 18 cycles
       apart.
   * - ``ahb``
     - ``DROP_COUNT`` and ``IRQ`` reads with OKAY and no wait state, a write
       to ``DROP_COUNT`` ignored with OKAY, bits 31:16 of ``DROP_COUNT`` and
       31:3 of ``IRQ`` reading 0, and a W1C of bit 2 alone.
   * - ``backpressure``, ``events``
     - The bench inserts out-of-range atoms of its own into the steps, which
       leaves the bricks, ``ATOM_COUNT`` and ``LAST_TAG`` unchanged and makes
       ``DROP_COUNT`` vary from step to step.
   * - ``cut_step``
     - Atoms out of range among those that a discard drops, which
       ``DROP_COUNT`` must not count.
   * - ``reset_core``
     - A core reset 17 atoms into a step of 40 drops. The held count of the
       step before stays in ``DROP_COUNT`` with ``IRQ.range``, and the rest of
       the step then reports 23.
   * - ``reset_fab``
     - ``DROP_COUNT`` reads 0 in the first cycle after a fab reset, and an
       event reported again after the reset carries its own count.
   * - ``overlap``
     - Must take exactly 4,977 cycles at 12 lanes, as in 1.0.
   * - ``count_saturation``
     - Under ``make eco-bench`` (with ``bench-long``), a step of 65,537
       drops and one spread atom: ``DROP_COUNT`` reads 65535 and the dropped
       atoms take one cycle each.

``make eco-function`` runs the model self-test and the cases of the copy and
the sign-off function checks of the 1.1 configuration (lock, design, bench,
coverage, mutants), and continuous integration runs it. ``make eco-bench``
runs the project bench of the copy with its white-box checks, the late
synchronizers, the other lane counts and the long run. The whole sign-off of
the 1.1 configuration runs the same bench on the synthesized 1.1 netlist and
on the ECO's final netlist. Run record 11 gives the results.

Each new check was seen to fail on a broken copy of the RTL or a wrong
expectation: a wrong line of ``drops.hex``, an expected ``DROP_COUNT`` one too
high, a range check that reads only the low four bits of x, ``IRQ.range``
cleared only with ``IRQ.done``, ``irq_done`` ignoring ``IRQ.range``, a core
reset that keeps the running count, a fab reset that keeps ``DROP_COUNT``,
``IRQ.range`` set without drops, a W1C winning over a done event in the same
cycle, bits 31:16 of ``DROP_COUNT`` reading 1, the overlap bound at 4,976, a
bound missing from the ``range`` case and a drop rate bound of 0.99 cycles.

The rows of *Design review* for release 1.1 map to these checks.

===  ======================================================================
Row  Covered by
===  ======================================================================
F    sign-off equivalence of the ECO netlist with the netlist synthesized
     from the 1.1 RTL and with the 1.1 RTL, and sign-off's gate-level runs of
     the 1.1 bench (``ahb`` among them) on the ECO netlist
G    ``range_only`` on the RTL and in sign-off's gate-level runs on the ECO
     netlist, and the gated-flop check on the 1.1 layout
H    the frozen check of the ECO configuration, with the removed cells
     listed under ``except`` and ``cells_removed`` bounded by the run's goal
I    the scan shift of all 16 chains on the 1.1 netlist, and the ECO stage's
     own stop when two chains differ by more than one flop
J    ``range_bounds``, and the port-register skew check on the 1.1 layout
===  ======================================================================

Release 1.2
-----------

Release 1.2 adds spare cells and changes no function, so it has no bench runs
of its own. Its sign-off configuration names the 1.1 design, so the whole
sign-off of 1.2 runs the 1.1 bench on the RTL of the copy, its coverage and
mutants, and the gate-level runs on the 1.2 final netlist, and proves that
netlist equal to the final 1.1 netlist and to the 1.1 RTL. In functional mode
a spare flop's output reaches only the scan input of the next flop, and
every spare gate's output is open, so no output or register of 1.1 depends
on a spare. Sign-off's register check still takes each spare flop as a
register without a counterpart and leaves 28 of them undecided, which
``tb/pending`` holds as a tool row. ``make spares-equiv`` (the equivalence
checker of the placed netlist, 1.2 netlist against the 1.1 RTL with
``scan_en`` at 0 and registers free) and ``make spares-check-spares`` (every
spare input tied, no spare gate loaded, every spare flop's output on one
scan input) stand in, and the latter fails on a small netlist whose spare
flop feeds logic. The own checks (``make spares-checks``) and both four-state reset runs (``make
spares-reset-x``) run in the 1.1 copy on the 1.2 layout, and ``make
spares-compare-views`` compares the 1.2 views with those of 1.1. Run record
13 gives the results.

===  ======================================================================
Row  Covered by
===  ======================================================================
K    the frozen check and the goals of 0 on cells moved, resized and
     removed, the scan shift of all 16 chains and the floorplan and scan
     check on the 1.2 layout
L    the spare stage's list with places and its distance figure from every
     start cell to its nearest group
M    ``make signoff`` from a clean checkout after the 1.2 stage has landed,
     with the records of 1.0 and 1.1 compared
N    the floorplan and scan check and the scan shift on the 1.2 layout, and
     the check's failure on a fab flop placed after the lockup latch in
     ``make check-floorplan-selftest``
===  ======================================================================

Release 1.3
-----------

Release 1.3 is verified on the copy that make builds in ``build/metal/src``,
the 1.1 copy with the patches of ``eco/release-1.3/`` applied. Its bench
keeps a driver's copy of ``CTRL`` and writes the register whole from it. In
every run of 1.1 the driver sets bit 3, as a 1.1 driver does, so those runs
check what they checked in 1.1. After every ``IRQ`` read, ``irq_done`` must
equal ``CTRL.irq_enable`` with ``IRQ.done``, ``IRQ.core_reset``, or
``IRQ.range`` with bit 3 set, on the next ``fab_clk`` edge. The twelve runs
of 1.1 fill the sign-off bench, so ``range_mixed`` now runs at the end of
``range_bounds`` (``+test=range_mixed`` still runs it alone), and the new
checks run as one run, ``range_irq``, whose seven parts also run alone as
``+test=range_irq_<part>``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What it checks
   * - ``ctrl``
     - Bit 3 reads 0 after power-up. Every pair of values of bits 3, 1 and 0
       is written back to back and read back, so bit 3 and the other bits
       are each seen to change alone. Writes to other registers, refused
       ``CTRL`` writes and a discard request leave bit 3 as it was.
   * - ``off``
     - A 1.0 driver (bit 3 clear) runs steps with 3, 0 and 2 drops.
       ``IRQ.range`` and ``DROP_COUNT`` behave as in 1.1, ``irq_done``
       follows ``IRQ.done`` alone and stays low for 40 cycles after a write
       of 0x1. After a core reset, ``IRQ.core_reset`` holds ``irq_done``
       through a write of 0x1, and a write of 0x2 lets it fall.
   * - ``on``
     - The same step with bit 3 set: ``IRQ.range`` holds ``irq_done`` after
       ``IRQ.done`` is cleared, until a write of 0x4.
   * - ``toggle``
     - Bit 3 set and cleared with ``IRQ.range`` alone, with ``IRQ.range`` and
       ``IRQ.done``, with ``IRQ`` clear and with ``CTRL.irq_enable`` clear.
       ``irq_done`` keeps its level on the first edge after the write and
       shows the new one from the second.
   * - ``resets``
     - A fab reset in mid-step clears bit 3, read in the first cycle after
       it. A core reset in mid-step keeps bit 3, set or clear.
   * - ``first_cycle``
     - Writes and reads of ``CTRL`` and ``IRQ``, each first once, in the
       first fab cycle after a fab reset and after a core reset.
   * - ``rmw``
     - Case S: after a core reset that cut a step, the driver writes 0x7,
       reads 0x7 back, the core takes the discard, and the driver writes
       0xF. ``CTRL`` then reads 0xF, and the cut step sent again is taken and
       dropped with no drain and no done event for 2,000 fab cycles (the log
       line starting ``case S:``). A second half shows that a 0xF landing
       while the first discard still drops merges with it.

Each check was seen to fail on a copy of the 1.3 RTL with a fault put in:
the 1.1 RTL, bit 3 kept through a fab reset or cleared by a core reset,
``IRQ.range`` on ``irq_done`` whatever bit 3 holds or never, bit 3 taking
effect a cycle early or late, the range term outside ``CTRL.irq_enable``, bit
3 loaded by any register write or by a refused one, cleared when the core
takes a discard, starting a discard, or reading 0. The ``rmw`` part fails
when the driver writes 0xB from its own copy, since the resent step then
drains. The sign-off bench of 1.3 ran its twelve runs in 5.5 s, ``workload``
still gives 18.000 cycles an atom, coverage is 100% of lines and 97.9% of
branches and the mutants 29 of 30 and 18 of 20, with the survivors of 1.1.
Sign-off's draw placed no mutant in the new logic, so the faulty copies above
are what covers it. A second draw (seed 13) left a survivor in the
``DROP_COUNT`` decode, which the ``ahb`` run now catches by reading each
register's offset with one more address bit set, and one in ``cse_bank``,
which no port can see.

That survivor (sign-off's mutant 90, in bank 7) holds ``request`` at 1 as
the load condition of ``stage1_address``, so the register also loads on an
edge that brings no request, and takes 0 there. It then differs from the
design's register only while ``stage1_valid`` is low. In those cycles the
macro read is not asserted, and neither the forwarding selects nor
``stage2_address`` load, so nothing takes the value before the next request
loads the register again. The grid macro ignores its read address while the
read is low, and no port of ``cse_bank`` or ``acamar_cse`` shows the change.
``make bank-survivor`` (``tests/bank_survivor``) shows this. It makes the
mutant at run time from ``rtl/cse_bank.sv`` of the 1.3 copy, together with a
mutant that must be caught (address bit 4 stuck at 0 in the same
assignment), and runs the checks below in about 12 s.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - What it does
     - Result
   * - Proof ``mutant``
     - A miter holds the bank and the mutant on one clock and the same
       inputs, with the grid macro cut out so that both read one free word.
       It claims every output and macro pin equal in every cycle, the read
       address only while the read is asserted, and every register equal,
       ``stage1_address`` only while ``stage1_valid`` is high.
     - Holds, by k-induction at depth 4
   * - Proof ``whole``
     - The same, with ``stage1_address`` also compared in every cycle.
     - Fails as it must, at that claim alone, in step 3
   * - Proof ``caught``
     - The same as ``mutant``, on the caught mutant.
     - Fails as it must, at the macro read address, in step 1
   * - Side by side, seeds 1 and 2
     - The bank and the mutant, each with the macro model, run 3,000 bursts
       of random contributions, clears and drains with gaps and core resets
       (about 33,000 cycles), once behind a gate each as in the top and once
       on the free clock, as under ``test_mode``. Every output is compared
       at every edge, and so is the read address.
     - No output differs. The read address differs in 13,241 cycles (seed
       1) and 13,471 (seed 2), never while a read is asserted.
   * - Side by side, caught
     - Seed 1 behind the gates, on the caught mutant.
     - Fails as it must, with 16,408 output differences

A side-by-side run passes only when the read address was seen to differ, so
that the run has met the mutant. With
``BANK_SURVIVOR_MUTANT=address_bit4_zero`` the caught mutant takes the
survivor's place, and the target fails, the proof at the macro read address
and every side-by-side run at the outputs. The proof is two-state and starts
with both banks at zero and the reset free. The bank's own assertions on its
inputs are removed, so it holds for any inputs. It stops at the macro's
pins, and that the macro ignores its read address while the read is low
rests on the macro's model, which only the side-by-side runs use.

The layout of 1.3 is a metal fix, and these runs cover its rows of *Design
review*:

===  ======================================================================
Row  Covered by
===  ======================================================================
O    the whole sign-off of 1.3, ``make metal-equiv`` (the equivalence
     checker of the placed netlist, 1.3 netlist against the 1.3 RTL with
     ``scan_en`` at 0) and ``make metal-check-spares`` (every spare left is
     tied and unloaded, every used spare has the connections of the fix's
     list), each seen to fail once on a bad input (``make
     metal-equiv-selftest`` on the 1.2 netlist, ``make
     metal-check-spares-selftest``)
P    the 1.3 frozen check with V6 to M9 held, ``make metal-compare-views``
     and the list of changed layers in run record 14
Q    the floorplan and scan check and the scan shift of all 16 chains on the
     1.3 layout, and the check's self-test with a chain through hold buffers
R    ``make signoff`` from a clean checkout after 1.3 has landed, with the
     records of 1.0, 1.1 and 1.2 compared
S    ``+test=range_irq`` (its ``rmw`` part), cited by *Integration notes of
     release 1.3*
===  ======================================================================

Case S has a worse variant than the one that the review gives. The stray
discard drops whatever the core meets next after taking it, and if the 0xF
lands while the resent step is streaming, the atoms already spread stay in
the banks and add into the next step's brick, which then drains as if whole.
A scratch run of that timing read twice the expected value in the brick's
first word. Only the integration notes' rule (write ``CTRL`` whole, never by
read, modify and write) guards against it, and no bench run keeps that
timing.

Release 2.0
-----------

Release 2.0 is verified on the copy that make builds in ``build/grade/src``:
the 1.3 sources with the grade's RTL patches of ``grade/rtl/`` and bench
patches of ``grade/tb/``, the grade's constraints and the grade's model of
the grid macro. The cases, the unit benches and the model are those of 1.3,
and the grade's design description runs ``core_clk`` at 1.2 GHz exactly
(0.8333333 ns, in femtoseconds, so that ``fab_clk`` keeps its phase to it).

* The bench patches make every figure that the 1.3 bench held for a 1 ns
  core period follow the period that a run is given: the stretches at
  another period return to the run's own period, the ``ahb`` sweep's
  ``fab_clk`` phases are fractions of half a core period, and the bounds of
  the core reset sweep after the last grid word and of a data phase's wait
  states come from the rules of *Acamar-CSE interface*, section "Windows
  between the clocks". No check is removed. ``make grade-bench-compare``
  runs the 1.3 bench and the patched bench on two copies of the 1.3 sources
  at 1 ns, every run and each again at late seeds 1 to 10, and the 132 logs
  must be the same line for line, the simulator's report lines apart. Its
  self-test changes one outcome of the reset sweep in a copy of the logs
  and must fail. Run record 18 lists every figure found, with its value at
  1 ns and at 833 ps.
* Sign-off's bench runs the twelve runs at the grade's period, and coverage
  and mutants are judged on them with the release bars (run record 18).
* ``make grade-bench`` runs the project bench on the grade's own copy, spare
  wrapper included, with its white-box checks: the twelve runs and
  ``reset_table``, then each again at late seeds 1 to 10. The bench script
  gives the simulator every kit model file that defines a cell of the RTL.
  ``reset_table`` places the fall of a four-cycle core reset in the middle
  of every gap between the rising edges of both clocks, from three fab
  cycles before a TABLE write and a TABLE read to four after, and judges each
  access's response and effect, the table after the reset and the table
  master check. It needs the white-box checks, so sign-off's bench, which
  builds without them, does not run it.
* The late runs found row Y of *Design review* (the table master check),
  which the grade's patch 40 mends, and ``reset_table`` found that a
  four-cycle core reset can escape the fab side at 833 ps (row Z), which
  patch 50 mends. ``reset_table`` fails on the grade without patch 40, and
  on the 1.3 RTL at 1 ns, which is an open item of releases 1.0 to 1.3.
* The backpressure run failed at 833 ps on the released model of the grid
  macro, which took two edges 833 ps apart within one nanosecond for one
  edge and gave X for a read of an address that the edge before had
  written. The grade's copy of the model compares the edges in real time,
  and the run passes (*Acamar-CSE specification*, section "Release 2.0").
* ``make grade-reset-x`` runs the four-state reset run on the grade's RTL
  and on its final netlist at the period of the grade's design description.
  The four-state simulator keeps picoseconds, so its core clock runs at
  0.834 ns.
* ``make bank-survivor`` runs on the 1.3 copy, whose ``cse_bank`` the grade
  keeps unchanged.

Release 2.1
-----------

Release 2.1 is verified on the same copy, now with the RTL patches 60 to 80
and the bench patches 75 to 90, at 833 ps as the 1.2 GHz grade and at 1 ns
as the 1.0 GHz part. Sign-off allows twelve bench runs, so bench patch 78
lets a run take a second test (``+then``), which starts from both resets
once the first has passed, and the two new tests follow ``reset_core`` and
``cut_step``. Sign-off's bench runs the twelve runs at each clock, and
coverage and mutants are judged on them.

* ``reset_enable`` (row AA of *Design review*) pulses ``CTRL.enable`` low
  and high while the core finishes its atoms, then resets the core at eight
  points across the writes' position, the reset's delay and its length, one
  of them with the pulse written again inside the reset. For 3,000 core
  cycles with no ``CTRL`` write it requires ``atom_ready`` low, then
  ``STATUS`` idle alone with ``CTRL.enable`` still 1, then the documented
  recovery with a discard and a bit-exact resent step.
* ``discard_partial`` (row AB) disables the core after 8 to 20 atoms of a
  step and enables it with a discard, at five points, and writes a second
  discard while the resent step streams at four more, two of them after a
  core reset. It requires ``STATUS.clearing`` where atoms were spread, no
  atom taken during the clear, and the next brick equal to its model.
* ``reset_table`` accepts a write that took ERROR and landed only where the
  reset fell in the core cycle that ends on the edge serving it, which the
  table port driven from registers allows (row AC, bench patch 75).
* ``make grade-bench`` and ``make grade-bench-1000mhz`` run every run of the
  design description and ``reset_table``, with the white-box checks, plain
  and at late seeds 1 to 10, at 833 ps and at 1 ns.
* ``make grade-before`` builds the RTL of 2.0 (the grade's patches up to 50)
  and of 1.3, each with the grade's bench, and requires ``reset_enable`` and
  ``discard_partial`` to fail on both and ``reset_table`` to fail on 1.3. It
  then places the 2.0 netlist and requires sign-off's crossing check, with
  the reset entry narrowed to registers, to fail at the table macro's pins.
* ``make grade-bench-compare`` compares the released 1.3 runs only, since
  the runs that the patches add are not in the 1.3 bench.
* ``make grade-reset-x-1000mhz`` and ``make grade-check-idle-power-1000mhz``
  run the four-state reset runs and the idle power check at 1 ns, with the
  1.0 GHz part's constraints for the power.

Not tested, or only in part
---------------------------

* Synchronizers that resolve a cycle late are modelled in ``make bench``
  only. After the ordinary runs, every run of ``design.json`` is repeated on
  a second build in which ``tb/cse_sync_late.sv`` takes the place of
  ``rtl/cse_sync.sv``, once for each of seeds 1 to 10 (``+late_seed``). At an
  edge where ``d`` differs from the first stage, the model keeps the old
  value for one more cycle with a chance of 50% (``+late_percent``), but
  never at two edges in a row, so a change reaches ``q`` on the second or
  third edge. Each instance draws from its own sequence, and each log ends
  with a count of the changes that resolved late in every synchronizer. A
  late run fails like an ordinary one, and also when no change resolved
  late. Seed 0 gives the ordinary logs line for line, and
  ``+late_only=NAME`` limits the late changes to the synchronizers whose path
  contains ``NAME``, which finds the crossing behind a failure. Late runs
  that fail stay in ``make bench`` and are listed in ``tb/pending``. The
  sign-off bench, the netlists and synthesis keep the two flops, and the
  random draws reach only the timing that the runs happen to meet.
* The reset sweep after the last grid word stops one core cycle past the
  late bound (cycle 8 at 1 ns, 10 at 833 ps) and takes five phases of
  ``fab_clk``. Later resets meet a settled handshake.
* At 833 ps three core periods make one fab period, so consecutive fab
  edges meet one phase of ``core_clk``. The grade's runs therefore meet
  fewer phases than those at 1 ns: the ``ahb`` run's pulses at the nominal
  period meet 4 phases instead of 8, and ``reset_table`` sweeps one pass
  instead of two. The simulated core clock runs at 833.334 ps, since the
  half period is rounded to whole femtoseconds, so the phase drifts by
  2 fs a fab cycle.
* The bound on a data phase's wait states holds for a TABLE access behind
  another one with a register transfer between them. A TABLE access
  directly behind another could take one more wait state (9 at 1 ns with
  late synchronizers), and no run issues one.
* The overlap case meets forwarding distances one and two only at 12 lanes.
  At 6 to 11 lanes it still checks the brick, at other distances.
* No case wraps a grid point past 2^31, which the model's self-test alone
  covers.
* The white-box checks run in ``make bench`` and in continuous integration,
  but not in ``make signoff``.
* Some mutants survive, as section "Surviving mutants" explains.
* Scan capture is not simulated, since the shift check holds ``scan_en`` high
  throughout.
* The unit testbenches check the units against their own references and the
  cases, but add nothing at the ports that the top-level runs do not check.
* In release 1.1 the running drop count ignores atoms dropped under
  ``CTRL.discard``. The pop of the discarded step's marker clears the running
  count anyway, so removing that guard changes nothing at the ports, and no
  run can tell the two designs apart. The guard stands on reading alone.
