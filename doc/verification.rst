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
       and ``grid_last`` on word 1023 only. A stalled word stays unchanged, a
       drain with ``grid_ready`` high takes exactly 1,024 cycles, and no word
       comes before a marker has been taken.
   * - Grid receiver
     - A model of the mesh block frames bricks by ``grid_first`` and
       ``grid_last`` alone, drops an unfinished brick when ``grid_first``
       arrives and compares every complete brick with the next expected step.
       At the end of the run its complete bricks must equal the drains, and
       its dropped bricks those that a core reset cut.
   * - Particle input
     - An atom may be taken only while the core may be enabled, with 12 core
       cycles allowed after enable is cleared for its synchronizer.
       ``atom_ready`` and ``grid_valid`` must be low 10 ps after
       ``core_rst_n`` falls and for as long as it is low.
   * - AHB responses
     - ERROR takes exactly two cycles in the form the interface gives, and
       ``ahb_hreadyout`` is low or ``ahb_hresp`` high only in a data phase.
       The slave is ready with OKAY during a fab reset. Register accesses take
       no wait state, and no data phase has more than 8.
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
       and a kept one must carry its step's ``ATOM_COUNT`` and ``LAST_TAG``.
       The table keeps its entries, and every step afterwards is bit-exact.
   * - ``reset_fab``
     - Fab resets alone: in mid-step with a CTRL write in the first cycle
       after it, across the end of a drain with a STATUS read in the first
       cycle, after a done event, during a TABLE write and during register
       transfers. Each step is reported once, and the table is kept.
   * - ``events``
     - Four steps with ``IRQ.done`` never cleared, checking that counts and
       tags follow each event, then two steps drained while ``fab_clk`` is
       held low. Both events are reported in order once it runs again.
   * - ``test_mode``
     - ``test_mode`` high with ``scan_en`` low: a step, a core reset that
       bypasses the synchronizer, and another step.
   * - ``cut_step``
     - A core reset after 500 words of a drain, which the receiver drops. A
       workload step cut at 40% and dropped with ``CTRL.discard``, with
       enable cleared once in mid-discard, and a cut step whose marker alone
       is left. While the core discards, ``STATUS`` must read busy and not
       idle.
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

Three checks look inside the design. The masked-half check requires zero in
every half of a bank contribution that its mask leaves out, and the overlap run
fails unless both halves were seen masked. The table-master check requires that
the host port and a weight read never use the table macro in one core cycle,
and that the host uses it only while the core is disabled and empty. The
``events`` run also clears ``IRQ.done`` 0 to 15 core cycles after word 1016 of
sixteen empty steps. At least one clear must meet the done event in one fab
cycle, and it must leave the bit set.

They name RTL instances, so ``tb/run_bench.tcl`` builds them only with the
define ``BENCH_WHITE_BOX``. The sign-off command builds the same testbench for
the netlists too, where those names are gone, and leaves them out.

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
``make signoff``       the whole sign-off, ``make checks`` (scan shift and the
                       idle-power runs) and ``reset-x``
``make bench``         the twelve runs with the white-box checks, also part of
                       the default target
``make unit``          the unit testbenches, 16 runs
``make bench-lanes``   the twelve runs at each of 6 to 11 lanes, each on a
                       copy of the RTL with that ``LANES`` default, by hand
                       only
=====================  ======================================================

In *Second review changes, signed off*, the sign-off bench passed 16 of 16
items and gate-level simulation 24 of 24. Coverage was 100% of lines and
97.7% of branches, and 30 of 30 mutants and 17 of 20 control mutants were
caught. ``workload`` and ``overlap`` gave 18.000 cycles per atom, the
overlap case 4,977 cycles for 216 atoms, and 6 and 9 lanes 36 and 24 cycles an
atom. The 16 chains of 608 and 609 flops shifted, and ``reset-x`` and
``bench-long`` passed.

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

Not tested, or only in part
---------------------------

* Synchronizers that resolve a cycle late are never modelled. The bounds of
  the testbench (8 wait states, 12 core cycles after enable is cleared) allow
  for them, so the exact figures of *Acamar-CSE interface*, section "Figures
  fixed by the RTL", are checked only as bounds.
* The reset sweep after the last grid word stops at 8 core cycles and five
  phases of ``fab_clk``. Later resets meet a settled handshake.
* The overlap case meets forwarding distances one and two only at 12 lanes.
  At 6 to 11 lanes it still checks the brick, at other distances.
* No case wraps a grid point past 2^31, which the model's self-test alone
  covers.
* The white-box checks run in ``make bench`` and in continuous integration,
  but not in ``make signoff``.
* Three control mutants survive (*Second review changes, signed off*): the
  weight unit's stall path, which 12 lanes never take, the hold register of
  the table's read data, which no idle read can tell apart, and one that keeps
  ``grid_last`` and ``grid_first`` high while ``grid_valid`` is low, where the
  interface leaves them undefined.
* Scan capture is not simulated, since the shift check holds ``scan_en`` high
  throughout.
* The unit testbenches check the units against their own references and the
  cases, but add nothing at the ports that the top-level runs do not check.
