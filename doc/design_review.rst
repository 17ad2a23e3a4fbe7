Design review
=============

Before design work began, the design was checked against its targets by working
concrete cases through it step by step and by recomputing its budgets. Each
finding below is stated as the case that failed. The specification carries each
fix, and the last column names the testbench run or layout run that shows the
fault is gone, and whether that run has passed. Bench runs are named by their
``+test`` argument and pass on the RTL and testbench as they stand (``make
bench``, and ``make bench-lanes`` for the other lane counts). Layout runs are
those of the run records. A later change to the architecture is checked the
same way and adds rows here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three atoms back to back. The z lookups of atom n+1 (its cycles 12 to
       17) overwrite the weight set that the lanes are still reading for atom
       n-1, so about 60 of the 216 products of n-1 use the z weights of n+1.
     - high
     - The six z weights, the footprint start and the tag move into the tensor
       half with the T values.
     - ``+test=workload`` and ``+test=overlap``, bit-exact against the model.
       Both pass.
   * - 2
     - The table and the origin get a second master. A TABLE read while enabled
       finds the single table port busy in every cycle. Clearing
       ``CTRL.enable`` and writing TABLE or ORIGIN at once, while the core is
       still weighting up to three accepted atoms, changes the table and origin
       under them. A fab reset clears ORIGIN in the same way.
     - high
     - The core reports idle through a synchronizer, held low for a settle
       count after enable is cleared. Any TABLE access and any ORIGIN write
       while enabled or not idle takes ERROR, decided in the data phase. The
       core latches ORIGIN when it becomes enabled.
     - ``+test=ahb``: TABLE read and write while enabled, and writes just after
       enable is cleared with atoms buffered, each ERROR. ``+test=reset_fab``:
       fab reset in mid-step, brick bit-exact. Both pass.
   * - 3
     - An access in the first cycle after a reset is lost. With a two-stage
       release of ``fab_rst_n``, a transfer whose address phase falls on the
       first or second edge after the release completes with OKAY and does
       nothing. ``atom_ready`` is a synchronously reset flop, so an atom
       offered in the cycle in which ``core_rst_n`` falls is taken and then
       dropped.
     - high
     - ``fab_rst_n`` is timed as a ``fab_clk`` input and used directly as the
       synchronous reset. The output of the core reset synchronizer forces
       ``atom_ready`` and ``grid_valid`` low at once.
     - ``+test=reset_fab`` and ``+test=reset_core``: an AHB transfer and an
       atom in the first cycle after each reset ends, and an atom offered as
       ``core_rst_n`` falls. Both pass.
   * - 4
     - The done event crosses as a toggle that each side resets. After a core
       reset alone the toggle returns from 1 to 0, and the fab domain sets
       ``IRQ.done`` with no step ended. A step that ends during a fab reset is
       lost, and software waits for ever.
     - high
     - Done is a four-phase request and acknowledge, each side reset in its
       own domain, with the event taken on the rising request. All crossings
       use the same scheme.
     - ``+test=reset_core`` and ``+test=reset_fab``: each domain reset alone
       around the end of a step, with ``IRQ.done`` set once for each drained
       step. ``+test=events``: a done event while ``IRQ.done`` is set, two
       markers back to back, and a done handshake held across a stopped
       ``fab_clk``. All three pass.
   * - 5
     - Coarse clock gates close when there is no atom, but the resets are
       synchronous. From a random power-up state the drain's gate stays closed
       through reset, and ``grid_valid`` rises with no marker. The table and
       handshake logic have no clock at boot, when the table is loaded, so the
       load hangs.
     - high
     - Every gate is open during its domain's reset. The table and the
       handshake logic are open while a table request is pending.
     - ``+test=idle`` and ``+test=test_mode`` pass, and so does the
       four-state reset run (``make reset-x``). Gate-level simulation of
       the synthesized and the final netlist from three random starts and
       from all ones (the sign-off's gatesim, 22 of 22 items) passes in the
       signed-off run (*Signed-off layout*).
   * - 6
     - A bank channel of 14 um holds 470 um2, or about 336 um2 of rows,
       against about 345 um2 for two bank pipelines with their hold buffers,
       and 420 macro pins enter it. Placement cannot legalize the channel or
       spills over the macros.
     - high
     - Channels of about 24 um. The 2x2 bank group measures about 82 x 75 um
       from x = 70 um, with the route registers above and below it.
     - Placement and routing runs (*First route to GDS*, *Both modes in the
       layout*): placement legal and the detailed route clean, with the
       tightest routing at the east side of the bank group. Each channel is a
       fence of about 2,100 cells and 345 um2, about 51% of its rows
       (*Floorplan and power grid*), and the README's picture shows the
       routed group. Placement legal in the signed-off run.
   * - 7
     - A drain FIFO of four entries is shorter than the loop from read request to FIFO of
       about five cycles. The drain takes about 1,280 cycles, or loses a word
       that was already zeroed when ``grid_ready`` stalls.
     - medium
     - Reads are requested against credits, with eight entries.
     - ``+test=workload`` with ``grid_ready`` high throughout (1,024 cycles) and
       ``+test=backpressure`` with random stalls (seeds 1 to 3), both
       bit-exact. All pass.
   * - 8
     - ``LANES`` = 8 fails elaboration, although 6 to 12 must be accepted.
     - medium
     - Row-major windows of ``ceil(216 / LANES)`` cycles per atom, each atom
       on a fresh cycle. A window of any width from 6 to 12 never asks a bank
       for two words in one cycle.
     - The testbench at every ``LANES`` from 6 to 11 (``make bench-lanes``)
       beside the planned 12. All twelve runs pass at each.
   * - 9
     - A core reset alone in mid-step. The core clears the banks, takes the
       rest of the step and drains a brick with part of the charge, leaving
       only a short status level as a trace. In mid-drain the mesh block sees a
       brick with no ``grid_last``.
     - medium
     - After its reset the core stays disabled until enable falls and rises
       again, and it sets the sticky ``IRQ.core_reset``. The mesh block
       discards a brick without ``grid_last``, as the integration notes
       require.
     - ``+test=reset_core``: core reset in mid-step and in mid-drain. Passes.
   * - 10
     - ``cycles_per_atom`` measured from the first to the last acceptance reads
       below 18 on short runs, because the skid buffer takes the first atoms at
       once. An overlapping run of one chain of three atoms is too short to
       reach the steady rate.
     - low
     - The figure is measured from atom 16 to the last of at least 200 atoms.
       The overlapping-atom run uses many chains of three atoms, at least 210
       atoms in all, at forwarding distances one and two.
     - ``+test=workload`` and ``+test=overlap``. Both pass and report 18
       cycles per atom.
   * - 11
     - The read-modify-write loop was estimated at 620 ps. With the derated
       clock-to-output of the macro, a 3:1 select, a 32-bit adder, setup,
       uncertainty and OCV it comes to about 800 ps with LVT cells and 910 ps
       with RVT.
     - low
     - Estimate corrected. The loop still closes, with less margin than first
       planned.
     - Placement and routing runs: setup met at the slow corner in the router's
       view (*Both modes in the layout*), and in the functional mode of the
       first whole sign-off run (*First whole sign-off run*).

   * - 12
     - Six lanes, input at full rate, atoms n, n+1 and n+2 back to back. A half
       given back after the first issue cycle of atom n is written with the
       rows of n+2 from row 5 on before they are issued, and its z weights
       from row 20, so 186 of the 216 points of n are wrong (126 and 36 at nine
       lanes).
     - high
     - The specification gave the half back after the first issue cycle at
       every width. It is given back in issue cycle ``ceil(216 / LANES) - 17``,
       which is the first cycle only at 12 lanes, and the specification now
       says so.
     - ``make bench-lanes``: workload, overlap and backpressure at 6 to 11
       lanes, input at full rate, bit-exact. Pass.
   * - 13
     - A TABLE write waits and ``core_rst_n`` is low for four cycles. If the
       core's request synchronizer were reset with the core, it would read the
       request low after the release, arm the host port and serve the stale
       write after the fab domain had answered ERROR.
     - medium
     - The synchronizers have no reset and keep following the other side
       through a reset, so the core sees the request high at once and serves
       it only after it has fallen. An acknowledge that reaches the fab domain
       in the same cycle as the core reset completes the access with OKAY.
     - ``+test=reset_core``: core resets of four to six cycles at each
       nanosecond of the data phase of a TABLE write and read. A write that
       took ERROR leaves the old entry. Pass.
   * - 14
     - Synthesis joins equal registers, so the four copies of each bank select
       go back to one, which drives 64 gates again, and the bank loop misses
       ``core_clk`` as before.
     - medium
     - Synthesis keeps every register of the RTL under its own name. The
       routed netlist holds all twelve select flops of each bank.
     - Routed run *Signed-off layout*: 96 select flops in the final
       netlist, setup met at the slow corner.
   * - 15
     - The arithmetic page still gave the lane two cycles, the list of changes
       named four of six, and the specification said ``test_mode`` opens every
       clock gate, so a capture test written from it expects the gates that
       synthesis inferred to be open.
     - low
     - The pages now give three lane cycles, list all six changes and describe
       both test enables and the capture behaviour.
     - Reading of the pages. No run.
   * - 16
     - ``ORIGIN.ox`` = 20 and an atom at x = 5.25, which the requirements give
       relative to the brick origin. The plan subtracted the origin again, so
       the charge went to x = 15, 0, 1, 2, 3, 4 instead of 3 to 8. The model
       and the cases used the same formula, and every case had origin 0 or
       positions built with it, so all runs passed.
     - high
     - The footprint start is ``floor(p) - 2``. ``ORIGIN`` stays a register
       for software and the mesh side and takes no part in addressing. Every
       case now writes a non-zero ``ORIGIN`` with relative positions.
     - Every bench run, bit-exact against the corrected model. The smoke
       case's first atom is the example above. The RTL from before the change
       fails the overlap run (``ORIGIN`` 05e30f) and still passes the
       workload run, whose origin is a multiple of the brick size on every
       axis. Pass.
   * - 17
     - Atom A (``z0`` = 1) writes z word 3 with its high half masked, and
       atom B (``z0`` = 2) adds to both halves of that word from A's forwarded
       sum. If a masked half carried anything but zero, B would add it into
       the neighbouring point. The plan left the masked half open, and the
       overlapping-atom case kept ``z0`` fixed within a chain, where the same
       half is masked both times.
     - medium
     - The route already drives zero into each masked half, and the
       specification now says so. The overlapping-atom case changes ``z0`` at
       every atom boundary, through all six changes.
     - ``+test=overlap``, bit-exact, with a check that each masked half
       leaving the route is zero (2,592 low and 2,592 high halves). A route
       that carries the other half's product in a masked low half fails the
       new case at word 336 and passes the old one. Pass.
   * - 18
     - ``core_rst_n`` falls after 500 words of a drain. The next brick's 1,024
       words follow with ``grid_last`` on the last, so a mesh block that
       frames by ``grid_last`` drops both bricks, and one that counts words
       misplaces the complete one.
     - high
     - New output ``grid_first``, high with word 0. The receiver drops an
       unfinished brick and restarts its count when it takes that word.
     - ``+test=cut_step``: a receiver that frames by ``grid_first`` and
       ``grid_last`` drops the cut brick and receives the next one whole and
       bit-exact, with one done event. Every draining run checks
       ``grid_first`` on word 0 only. Pass.
   * - 19
     - ``core_rst_n`` falls after 400 of 1,000 atoms. After enable is toggled,
       the core takes the 600 atoms and the marker still waiting at the
       import block and drains them as a complete brick with a done event.
     - high
     - ``CTRL.discard``, taken when the core becomes enabled, drops transfers
       through the next marker with no drain and no done event. Software sets
       it when the import block still holds part of the cut step.
     - ``+test=cut_step``: a workload step cut at 40%, then discard, then a
       fresh step that alone drains, bit-exact, with its own ``ATOM_COUNT``
       and ``LAST_TAG``. Also a cut step whose marker alone is left, and
       enable cleared in mid-discard. Pass.
   * - 20
     - ``CTRL.enable`` written 1 and then 0 with an atom waiting, then a
       TABLE write at once. The core takes the atom on the short pulse, but
       idle still reads 1 in the fab domain when the TABLE write is decided,
       so the table would get two masters.
     - high
     - Already held by the settle count. ``STATUS.idle`` reads 0 for 8 fab
       cycles (20 ns) after the write that clears enable, longer than the
       trip of enable to the core and of idle back, so the TABLE write takes
       ERROR. The specification lists the case. Row 26 later showed that
       the count held only at the nominal clock periods, and replaced it.
     - ``+test=ahb``: the pulse at eight phases of ``fab_clk``, followed by a
       TABLE or an ORIGIN write, each ERROR, the step bit-exact with the old
       table, and a check that the table's host port never meets a weight
       read. With the settle count forced to 0 the check fails. Pass.
   * - 21
     - A TABLE write waits for its acknowledge and ``core_rst_n`` falls and
       stays low. No acknowledge comes, and ``ahb_hreadyout`` stays low for
       the whole reset.
     - medium
     - Already held. The fab side ends a pending access with ERROR once it
       sees the core reset, as listed with the changes after the first
       review, and the write may or may not have taken effect.
     - ``+test=reset_core``: the reset held low for 300 fab cycles at each
       cycle of the data phase. The access ends within 4 fab edges, with
       ERROR up to the third cycle (the entry old, or new at the third) and
       OKAY later. No wait of more than 8 cycles. Pass.
   * - 22
     - A core reset cuts a step at 400 of 1,000 atoms. Software writes
       ``CTRL`` = 0, then enable, ``irq_enable`` and discard, then enable and
       ``irq_enable``, 2.5 ns apart, as the interface allowed. The core read
       the discard bit only when it became enabled, about 130 ns later after
       its clear, and found it 0, so the other 600 atoms and the marker
       drained as a whole brick with a done event and ``ATOM_COUNT`` 600.
       Skew between the enable and discard synchronizers lost the bit the
       same way without a reset, and with enable cleared in mid-discard
       ``STATUS.busy`` read 0 while the core still discarded.
     - high
     - ``CTRL.discard`` is a four-phase request. A write of 1 sets it, a
       write of 0 leaves it, and it clears once the core has taken it, which
       the core does while disabled and empty. Enable is held low at the core
       until then, and ``STATUS.discarding`` (bit 5) shows the discard.
     - ``+test=cut_step``: the case above with ``CTRL`` written 0, 7 and 3
       back to back, the 600 atoms and the marker dropped and the next step
       bit-exact with its own count. A discard with no reset, cleared by the
       next write one fab cycle later, at core periods of 1 and 10 ns.
       ``+test=ahb``: the bit survives a write of 0 and clears when taken.
       The RTL from before the change never clears the bit and, with that
       check off, drains a word before the marker. Pass.
   * - 23
     - ``cse_atom_in`` takes atom 1 of step n+1 into its second entry behind
       marker n. A core reset during marker n's barrier, drain or finish
       drops atom 1 with the marker, and step n+1 drains as a whole brick one
       atom short. Where that transfer is a marker, its empty brick and done
       event vanish, and every later step is reported one step off.
     - high
     - ``atom_ready`` is low while a marker waits in the input buffer, so no
       transfer is taken behind a marker until its drain has finished, at a
       cost of a cycle or two a step.
     - A port check in every run: no transfer between the edge that takes a
       marker and the edge that takes word 1023 of its brick.
       ``+test=reset_core``: eight core resets behind marker 0 or 1 of the
       steps case (20 cycles after the marker, 500 words into the drain, with
       the last words held back, and just after word 1023), with an atom or
       the empty step's marker offered, and every later step whole with its
       count. The old RTL fails the port check in most runs and, with it off,
       step 1 at word 412. Pass.
   * - 24
     - The core raises the done request, the fab side sets ``IRQ.done`` and
       acknowledges, the core drops its request, and ``fab_rst_n`` is sampled
       low one fab cycle later. ``IRQ.done`` is cleared and no request is
       pending after the reset, so the step is never reported, against the
       interface's rule for a handshake in flight. The same window cleared
       ``IRQ.core_reset``.
     - high
     - Each event lives in a ``cse_event`` in the core until it retires,
       three core cycles after the core has seen the acknowledge fall. A fab
       reset raises a reset mark that stands until the core's copy comes
       back. While the core sees it, each event in flight drops its request,
       and raises it again once the mark has gone. The fab side answers no
       event while the mark stands and re-arms on a request seen low.
     - ``+test=reset_fab``: a fab reset of five cycles swept from 1 to 18 fab
       cycles after word 1023 of 18 steps and from 1 to 14 fab cycles after a
       core reset, at core periods of 1 and 10 ns. Every event in flight is
       reported once after the reset with its step's figures. The old RTL
       loses both events at d = 3. The sweep at 10 ns found a double report of
       ``IRQ.core_reset`` in the first version of the fix, which the mark
       gate on the fab side closed. Pass.
   * - 25
     - The integration notes gave two recovery rules after a core reset. One
       section had the import block send the step again from its start, the
       other had software set ``CTRL.discard`` if the import block still held
       part of the cut step. Software and an import block built to different
       rules drain a partial step as whole or discard a resent one.
     - medium
     - One rule in the interface and the integration notes: software sets
       ``CTRL.discard`` if the import block still holds part of the cut step,
       and in every case the import block then sends the cut step again from
       its start, as a new step. Release 2.1 adds how the cut step is found
       after a lost done event and the case of a next step already offered
       (*Acamar-CSE integration notes*, section "Bricks cut by a core
       reset").
     - ``+test=cut_step`` follows the rule end to end: a reset in a drain, a
       step cut in mid-step, and a step whose marker alone is left, each
       discarded where the rule says and sent again, bit-exact once, with the
       cut brick dropped by the receiver model. Pass.
   * - 26
     - ``core_clk`` at 10 ns against ``fab_clk`` at 2.5 ns, an atom waiting.
       Software sets enable, clears it 25 ns later and writes a TABLE entry
       once the settle count has run out. The core has just enabled and taken
       the atom, its idle level has not crossed back yet, and the write meets
       the weight unit's lookups on the single-port table. Row 20's settle
       count covered the round trip only at the nominal clock periods.
     - high
     - The fab side holds each enable level at the core until the core's
       idle level answers it (low for a high level, high for a low one), and
       ``STATUS.idle`` and the TABLE and ORIGIN guards read that answer only
       while the level sent is low. The settle count is gone.
     - ``+test=ahb``: the 25 ns pulse with an atom offered at core periods of
       1 and 10 ns, each at 16 phases of ``fab_clk``, STATUS reads and TABLE
       writes alternating until one is allowed, with the white-box check that
       the table's host port never meets a weight read. The old RTL passes at
       1 ns and fails at 10 ns, at the ports and in that check. Pass.
   * - F
     - The ECO copies only the cones of registers, so outputs and gate
       enables keep their 1.0 logic. On a read of ``DROP_COUNT`` (0x018) the
       1.0 logic of ``ahb_hresp`` and ``ahb_hreadyout`` still finds 0x018
       unmapped and starts an ERROR, while the copied logic of the ERROR's
       second cycle finds it mapped. ``ahb_hreadyout`` stays low, the data
       phase repeats, and the bus hangs until a fab reset. A read of ``IRQ``
       returns bit 2 as 0, and the weight unit's inferred gate keeps its 1.0
       enable, so its held fields load from a dropped atom.
     - high
     - The endpoints of the ECO are every register, clock-gate enable and
       output port whose function differs between the 1.0 and the 1.1
       netlist, and the cones of all of them are copied.
     - Sign-off equivalence of the ECO netlist with the netlist synthesized
       from the 1.1 RTL and with the 1.1 RTL, and sign-off's gate-level runs
       of the 1.1 bench on the ECO netlist, ``+test=ahb`` reading
       ``DROP_COUNT`` and ``IRQ`` among them (run record 11). The ECO's
       endpoints are 203: the D pins of 118 released and 51 new registers,
       15 gate enables, 18 outputs (``ahb_hresp``, ``ahb_hreadyout`` and
       ``ahb_hrdata[15:0]``) and the enable of one new flag.
   * - G
     - New flops on gated clock leaves miss their loads. The engine is
       enabled and empty, and a step brings three atoms at x = 14.5 and a
       marker. The dropped atoms never open the weight gate, and the control
       gates open only on the step's pop, so a running count on either tree
       takes no edge. ``DROP_COUNT`` reads 0 and ``IRQ.range`` stays clear.
       ``IRQ.range`` beside ``ATOM_COUNT`` sits behind gates that open only
       on the done event or a fab reset, so a W1C of 0x4 never clears it and
       ``irq_done`` stays high.
     - high
     - Each new flop hangs on a leaf whose gate is open whenever the flop
       must load. The range flags, the running drop count and ``IRQ.range``
       sit on free-running leaves with their enables in the D logic, and
       ``done_drops`` and ``DROP_COUNT`` beside the held step count and
       ``ATOM_COUNT``.
     - ``+test=range_only``: a step of drops alone with the engine otherwise
       idle, then a W1C of ``IRQ.range`` with nothing else pending, on the
       RTL and in sign-off's gate-level runs on the ECO netlist, and the
       gated-flop check on the 1.1 layout (run record 11). It fails on an RTL
       whose ``IRQ.range`` clears only with ``IRQ.done``.
   * - H
     - Removing dead cells fails the ``[frozen]`` placement check. Once the
       1.1 cone of ``irq_done`` is copied, the 1.0 gate that formed its next
       state drives nothing and is removed, as are the old pop and valid
       gates of the input buffer. The sign-off command counts a removed start
       cell as a change of placement.
     - medium
     - The ECO writes out the cells it removes, and the ECO's sign-off
       configuration lists them under ``except`` with a reason.
     - The frozen check of the ECO configuration, with the removed cells
       listed under ``except`` and the goal on ``cells_removed`` (run record
       11). The first frozen run without the new sinks listed failed on
       them, and the list is written by the ECO stage.
   * - I
     - Stitching the new flops into the nearest chains unbalances them. The
       1.0 chains are 16 stripes of 609 and 610 flops, and the registers near
       the new ones lie in chains 0 and 1. Stitching there leaves the first
       chains about 16 flops longer than the rest. Only chains 1 and 2 have a
       fab part, so most new fab flops would need new lockup latches
       elsewhere.
     - medium
     - The 16 chains stay within one flop of each other, fab flops go only
       into chains that have a fab part, and stripe boundaries move by a few
       flops where needed, since scan connections are not frozen.
     - The scan shift of all 16 chains on the 1.1 netlist (run record 11).
       The ECO stage stops when two chains differ by more than one flop,
       which it did once, at 612 against 614, before the boundaries were
       planned chain by chain. The floorplan and scan check on the final 1.1
       layout passes (run record 13), now that it traces scan paths through
       the inverter pairs that hold repair puts there.
   * - J
     - The count of new flops leaves out the stored position bits. 1.0
       synthesis removed bits 20 to 23, 44 to 47 and 67 to 71 of both buffer
       entries, which had no load, and the final layout has none of them. An
       atom at x = 21.25 (integer part 0x15) then looks like 5 to a check that
       reads the entry, passes, and spreads onto x = 3 to 8.
     - low
     - One range flag for each entry, formed from all eight integer bits of
       each axis as the entry is written. The flags are port registers.
     - ``+test=range_bounds``: integer parts whose low bits are in range and
       whose high bits are not, on each axis, beside the bounds themselves,
       and the port-register skew check on the 1.1 layout (run record 11).
       The run fails on an RTL whose check reads only the low four bits of x.
   * - K
     - Stitching each spare flop into its nearest link, as the 1.1 stage
       did, puts a column's four or five spares into the one stripe that
       holds it. About nine chains get none, and the chains run from 612 to
       617. Rebalancing moves released flops between chains, and each
       restitched link leaves its hold buffers without a load. They are
       removed, so the frozen placement check and a ``cells_removed`` goal
       of 0 fail.
     - medium
     - The spare flops are a multiple of 16 and each chain's share is fixed
       first. The flops are matched to chain places by the least scan wire
       added in all, and each goes into the cheapest link of its chain, so
       no released flop changes chain.
     - The frozen check and the goals of 0 on ``cells_removed``,
       ``cells_moved`` and ``cells_resized`` in the 1.2 sign-off, the scan
       shift of all 16 chains and the floorplan and scan check on the 1.2
       layout (run records 12 and 13). The chains hold 614 and 615 flops.
   * - L
     - The grid leaves out the bank channels. The bank group covers 16 of
       the grid's 35 points, so about 23 groups fit outside it, and a cell
       at mid-height in a 33.6 um channel is about 17 um from the channel's
       end and more from the nearest group. The channels hold the
       read-modify-write loop, the block's named timing risk and the
       likeliest place for a fix, and are only half full.
     - medium
     - Each channel gets a group at mid-height inside its own fence, the
       number of groups follows from the free area, and a gap group goes
       wherever a start cell is still more than 20 um from every group.
     - The spare stage's list with places and its distance figure from every
       start cell to its nearest group (run record 12): 33 groups, four of
       them in the channels, and every start cell within 16.3 um.
   * - M
     - The 1.1 copy applies every ``eco/*.patch``, sorted by name. The first
       metal-only fix's RTL patch, kept in ``eco/``, is then applied to 1.1
       too, so 1.1 either fails to build or is synthesized with the fix, and
       its removed-cell goal, frozen list and views fail.
     - medium
     - The 1.1 copy applies its four patches by name, and a later release
       keeps its patches in a folder of its own.
     - ``make signoff`` from a clean checkout, which rebuilds 1.0 and 1.1
       with their records compared after the 1.2 stage has landed (run
       record 13).
   * - N
     - Putting a fab spare flop behind its chain's lockup latch places it
       directly ahead of a core flop, which the floorplan and scan check
       rejects.
     - low
     - Fab spare flops go only into the fab part of a chain that has one,
       ahead of its lockup latch.
     - The floorplan and scan check and the scan shift on the 1.2 layout
       (run record 13). The AHB group's flop sits in the fab part of chain 2.
       The check fails on a cut of the placed design whose fab flop stands
       after the latch (``make check-floorplan-selftest``).

   * - O
     - The 1.3 netlist keeps 31 of the 32 spare flops, which have no
       counterpart in the 1.3 RTL either, so sign-off's register check meets
       them as it met the 1.2 spares while the only tool row is keyed to 1.2.
       Both 1.2 stand-ins then fail on 1.3: the spare check finds
       ``spare_0_0_flop1`` on a free-running leaf with its output on the
       fix's logic, and 31 flops break its multiple-of-16 rule, while the
       equivalence stand-in compares with the 1.1 RTL, which has no bit 3.
     - medium
     - 1.3 gets its own tool row and stand-ins: the placed-netlist
       equivalence against the 1.3 RTL (``make metal-equiv``) and the spare
       check on the spares left, with the used ones held to their listed
       connections and no rule on the flop count (``make
       metal-check-spares``). 1.2 and 1.3 end in SIGNOFF OPEN while the row
       stands.
     - The 1.3 whole sign-off run and both stand-ins on the 1.3 layout (run
       records 14 and 15). The spare check fails on a used gate wired
       otherwise than listed and on used spares still in the list of spares
       left (``make metal-check-spares-selftest``), and the equivalence
       stand-in fails on the 1.2 netlist against the 1.3 RTL.
   * - P
     - The integration notes tell the chip that the abstract's M7
       obstructions follow the routed wires, so its supply vias reach the
       straps through their gaps. Moving the clock pin of
       ``spare_0_0_flop1`` adds clock wire, and any of it on M7 in a 1.2 gap
       above an M6 strap meets a via that the chip placed from the 1.2
       abstract and shorts the net to a supply.
     - medium
     - The fix routes on M2 to M6, the clock leaf on M5 and M6. Nets that
       only lost pins are trimmed, and a spare whose tie wiring passes M7 is
       left, so no M7 wire is cut. The frozen check holds V6 to M9, and the
       1.3 abstract equals 1.2's in pins and M7 obstructions.
     - The 1.3 frozen check with the held layers, ``make
       metal-compare-views`` (which fails on 1.1 against 1.2, whose spare
       stage routed on M7) and the list of changed layers in run record 14.
   * - Q
     - Moving the spare flop's clock changes its arrival against its chain-2
       neighbours, and in 1.2 such leaf changes left hold misses on seven
       scan links. A spare ``HB1xp67`` on the link then stops the floorplan
       and scan check's trace, which passes only buffers and inverters, so
       the check fails on the 1.3 layout while the spare check accepts it.
     - low
     - The floorplan and scan check traces scan paths through the kit's hold
       buffer cells too, and still fails on its bad inputs.
     - The floorplan and scan check and the scan shift of all 16 chains on
       the 1.3 layout (run record 15), and the check's self-test, which
       passes a chain through seven hold buffers and fails it cut behind one
       (``make check-scripts-selftest``). The fix needed no hold buffer.
   * - R
     - The ECO's RTL and test changes must be kept as patches in ``eco/``,
       and the plan put them in a new top-level folder.
     - low
     - The 1.3 patches and scripts live in ``eco/release-1.3/``, and the 1.1
       copy still applies its four patches by name, so they never reach it.
     - A clean ``make signoff`` that rebuilds 1.0 to 1.2 with their records
       compared after 1.3 has landed (run record 15).
   * - S
     - A 1.1 driver told to set bit 3 does ``CTRL |= 0x8``. After a core
       reset that cut a step, software has written 0x7, and the read returns
       0x7 because ``CTRL.discard`` reads 1 until the core takes it. Once the
       core has taken it, the write of 0xF sets a second discard, the next
       good step is dropped with no drain and no done event, and software
       waits for ever.
     - low
     - The integration notes tell drivers to write ``CTRL`` whole from their
       own copy, never by read, modify and write.
     - ``+test=range_irq`` (its ``rmw`` part, also ``+test=range_irq_rmw``),
       which runs that sequence and shows the second discard, cited by
       *Integration notes of release 1.3*.
   * - T
     - The port paths are logic-bound at 1.2 GHz. ``grid_ready`` to
       ``drain.occupancy`` takes 343 ps of nine cells in 1.0 against about
       270 ps at 833 ps, 35 endpoints fed by ``grid_ready`` fail, eleven of
       them clock gate enables, and in 1.3 ``atom_valid`` to the skid buffer
       and ``atom_data`` to the range flag fail as well. Threshold swaps
       recover about 55 ps.
     - high
     - In ``cse_drain`` and ``cse_atom_in`` the next state is formed for both
       values of the handshake input and selected by it last, neither input
       feeds a clock gate enable or a wide register enable, and the 1.1 range
       flag is decoded from the head, one stage after the port (the grade's
       patches 10 and 20, *Acamar-CSE specification*, section "Release
       2.0").
     - ``make grade-endpoints`` on the placement before and after the
       change, and ``make grade-endpoints-final`` on the final layout: the
       worst path from ``atom_valid`` went from 282 to 108 ps at placement
       and takes 221 ps on the final layout with its tree and parasitics,
       ``grid_ready`` 189 ps, against budgets of 370 and 270 ps, with no
       failing endpoint (run record 16). The grade's bench passes every run
       on the changed RTL, in sign-off and with late synchronizers in ``make
       grade-bench`` (run record 18).
   * - U
     - The chip reaches the M6 straps through the gaps of the abstract's M7
       obstructions, and the grade is routed anew, so its M7 wires fill some
       of 1.3's gaps and a chip's vias placed from the 1.3 abstract would
       short to them.
     - high
     - The claim is narrowed to the floorplan, the pin-to-pin routing and
       the port budgets. Via windows over every M6 strap (768, at an 8.64 um
       pitch) are kept free of M7 from the power grid on, listed with the
       views, and the abstract is written with them open.
     - ``make grade-check-windows``: 768 windows open among 2,168 M7
       obstructions of the 2.0 abstract; its self-test fails on the 1.3
       abstract (475 covered) and on a copy of the 2.0 abstract with one
       window covered. ``make grade-check-abstract``: the 2.0 abstract has
       the size and the 294 pins of 1.3, and its self-test fails on a copy
       with one pin moved. *Integration notes of release 2.0* state the
       windows.
   * - V
     - The force of ``atom_ready`` and the grid outputs low in the cycle in
       which ``core_rst_n`` falls was bounded at 1000 ps, and at 833 ps the
       neighbour's budget leaves 433 and 333 ps, below the 1.0 arrivals
       (448.6 ps for ``atom_ready``, up to 360.1 ps for ``grid_last``). Two
       hold buffers of the reset synchronizer's removal check sit on the
       shared trunk.
     - medium
     - The grade's constraints bound these paths at 433 and 333 ps with
       their reason, and the removal-check buffers sit on the synchronizer's
       own branch after the fork.
     - The grade's whole sign-off timing with those bounds, and ``make
       grade-endpoints-final``: ``atom_ready`` 334.3 ps (+98.7 ps),
       ``grid_valid`` and ``grid_first`` 273.4 ps (+59.6 ps), ``grid_last``
       299.7 ps (+33.3 ps). ``+test=reset_core`` of the locked bench and
       ``make grade-reset-x`` on the grade's RTL and final netlist pass (run
       record 17).
   * - W
     - A locked ``tb/`` without a locked pending list would refuse the first
       listed miss of the grade, and an extra bench does not count at
       release, so new RTL rests on the locked bench alone.
     - medium
     - ``tb/pending`` is locked as the one row ``*``, and new RTL is written
       so that the locked bench covers it and catches its mutants.
     - The lock check passes, and ``tb/pending`` holds no row of the grade.
       The locked bench held figures of the 1 ns period (row Z), so the
       grade's bench is the 1.3 bench with the patches of ``grade/tb/``,
       which the lock does not cover, and coverage and mutants are judged
       on that whole bench with the release bars (run record 18). The spare
       wrapper has no procedure, and is named in no coverage or mutant
       setting (see run record 17).
   * - X
     - Continuous integration already takes about 20 minutes, and the grade
       adds its function checks, synthesis, placement, early sign-off and
       floorplan check.
     - low
     - The grade's function checks run in place of 1.3's and of 1.0's, and
       the long bench run, 1.0's early sign-off and 1.3's view comparisons
       move into ``make signoff``.
     - ``bash .ci/run`` in a clean clone with an empty ``HOME``, with its
       time in run records 17 and 18 and the README. The grade's function
       checks run coverage and mutants on the whole bench since run record
       18.
   * - Y
     - Found on the grade's RTL by ``make grade-bench``, not by the review.
       With the synchronizers resolving a cycle late, a core reset that falls
       just before the fab side takes a TABLE access lets the core, out of
       reset 5 ns later at 833 ps, arm its host port with the request still
       low in its synchronizer and serve it during the clear of the banks.
       The bench's table master check failed in 8 of the 10 late
       ``reset_core`` runs, and the 1.3 RTL at 833 ps failed it in the 4 late
       runs tried.
     - medium
     - The core serves a TABLE access only while it reports itself idle (the
       grade's patch 40, *Acamar-CSE specification*, section "Release 2.0").
     - ``make grade-bench``: the table master check passes in every late
       run, and the ``reset_table`` run of the grade's bench, which places a
       four-cycle core reset's fall in every gap between the edges of both
       clocks around a TABLE access, passes plain and at ten late seeds. The
       same run fails on the grade without patch 40, and on the 1.3 RTL at
       1 ns, plain and at every late seed, which row AD takes up for the
       1.0 GHz part (run record 18, *Acamar-CSE interface*, section "Windows
       between the clocks").
   * - Z
     - Found by reading the whole grade's bench after release 2.0 landed,
       not by the review. The locked bench holds figures of the 1 ns period
       beyond the ``ahb`` sweep: stretches at another period return to 1 ns,
       so parts of a grade run ran at 1 GHz, and the done-event windows of
       the core reset sweep are 1 GHz core-cycle counts, with the sweep
       ending before the grade's late bound. A four-cycle core reset keeps
       the core's reset state low for only 4.2 to 5.0 ns at 833 ps, less
       than the two fab cycles that a late synchronizer needs, so the fab
       side can miss it, and a waiting TABLE access then took 9 wait states.
     - medium
     - The grade's bench patches of ``grade/tb/`` make every such figure
       follow the run's period, from the rules of *Acamar-CSE interface*,
       section "Windows between the clocks", and the grade's patch 50 holds
       the fab side's copy of the core reset two core cycles longer
       (*Acamar-CSE specification*, section "Release 2.0").
     - ``make grade-bench-compare``: the patched bench at 1 ns on the 1.3
       copy prints the same 132 logs as the 1.3 bench. ``make
       grade-bench``: every run of the grade, ``reset_table`` included,
       passes at 833 ps, plain and at ten late seeds (run record 18).
   * - AA
     - Found by verification at the ports of 1.3 and 2.0, not by the review.
       Software clears and sets ``CTRL.enable`` back to back while the core
       still finishes its atoms, so the fab side holds the high level back,
       and a core reset follows. After the clear the core reports idle, the
       fab side sends the held level, and the core enables itself and drains
       the rest of the cut step as a whole brick with a done event, before
       software has written anything.
     - high
     - The fab side holds enable low after taking a core reset event that
       met ``CTRL.enable`` high, until software writes 0, and the core counts
       a low level only once that event's handshake has ended (patch 60,
       *Acamar-CSE specification*, section "Release 2.1").
     - ``+test=reset_enable``, eight points over the writes' position, the
       reset's delay and length, one with the pulse written again inside the
       reset. Passes on 2.1 at 833 ps and 1 ns, plain and at ten late seeds,
       and fails on the RTL of 2.0 and of 1.3 (``make grade-before``, run
       record 19).
   * - AB
     - Found with row AA. Software disables the core after 8 to 20 atoms of
       a step, then enables it with ``CTRL.discard``. The step's marker
       drains nothing, but the next step's brick holds the atoms spread
       before the disable, 719 to 846 of its 1,024 words wrong, and drains
       whole with a done event. The same follows a second discard written
       while a resent step streams, the variant of row S.
     - high
     - A discard taken while the banks hold atoms spread since the last
       drain or clear sends the step controller to CLEAR first (patch 70).
     - ``+test=discard_partial``, five points of the case and four of the
       variant, two of them after a core reset. Passes on 2.1 at both
       clocks, plain and late, and fails on the RTL of 2.0 and of 1.3.
   * - AC
     - Found with row AA, by reading. The table macro's ``ce_in``,
       ``we_in`` and ``addr_in`` follow the reset synchronizer's output,
       which ``core_rst_n`` clears at once, through logic, so a reset near
       the edge that serves a TABLE write can change them inside the macro's
       setup and hold window. The reset entry of every sign-off
       configuration listed ``gaussian_table.*``, which waived those pins.
     - medium
     - The host request no longer takes the synchronizer's output, so the
       pins come from registers alone (patch 80), and the reset entry lists
       registers alone in every configuration.
     - Sign-off's crossing check with the narrowed entry passes on the 2.1
       layout and fails at the table macro's pins on the 2.0 netlist
       (``make grade-before``) and on the 1.3 layout (run record 19).
       ``reset_table`` accepts a write that lands on the reset's first core
       edge and fails any that lands later (bench patch 75).
   * - AD
     - Row Y in the 1.0 GHz part, found on 1.3 by ``reset_table`` and
       listed as open in release 2.0. A TABLE write that a four-cycle core
       reset ends with ERROR still lands, and a reset of nine cycles, the
       rule given to integration, is not enough with ``fab_clk`` at 5 ns.
     - medium
     - Release 2.1 signs off the layout of the grade, patch 40 included, at
       1.0 GHz with the 1.0 GHz part's limits and constraints, so the part
       takes the fix, and the integration rule goes.
     - ``reset_table`` at 1 ns on 2.1 passes, plain and at ten late seeds
       (``make grade-bench-1000mhz``), and fails on the 1.3 RTL (``make
       grade-before``).

The remaining budgets were recomputed and found within their limits: the cell
count (about 47,000 to 52,000), the outline, the pin counts, the route's limit
of five cycles, the port budgets, clock gating and idle power, static IR drop
(about 0.9% at the assumed macro power), the SLVT share and scan. These figures
come from calculation, and the run records hold the measured ones.

The specification lists, in its section "Changes after the review", six
changes made after this review. They were checked in the same way, from the
requirements and the specification alone, and rows 12 to 15 hold what was
found. The cases worked without a fault were the route's five-cycle limit with
the longer lanes, the marker barrier and drain start, forwarding across an atom
boundary at 12 lanes, a core reset at each stage of a TABLE access, idle power
with one tensor gate, and shift with both kinds of test enable.

A second review of the plan, from the requirements alone, gave rows 16 to 21.
Three of them changed the RTL, as the specification's section "Changes after
the second review" lists, and in rows 17, 20 and 21 the design already held
the case, so only the tests and the specification changed.
Each row's check was seen to fail on a broken design or a forced signal before
it passed.

A third review, of the changes made after the freeze, from the requirements
and the specification with the RTL read only to confirm each case, gave rows
22 to 26. Rows 22, 23, 24 and 26 changed the RTL, as the specification's
section "Changes after the third review" lists, and row 25 changed the
integration notes. Row 26 replaces the settle count of row 20. The tests of
rows 23 and 24 found two more faults, fixed with them: ``grid_last`` or
``grid_first`` high for part of a cycle after a core reset had dropped
``grid_valid``, and the double report at 10 ns in row 24. Every row's test
fails on the RTL from before the review.

A review of the plan for release 1.1, the range guard as a functional ECO on
the 1.0 layout, gave rows F to J. It worked from the requirements and the
released documents, RTL, sign-off configuration and build, across ordinary
operation, limits, mode changes and the budgets. The rows are lettered
because they belong to release 1.1, and the specification's section "Release
1.1" carries each fix. The cases worked without a fault were the range
bounds, the throughput with drops, ``ATOM_COUNT`` and ``LAST_TAG`` leaving
dropped atoms out, the discard and marker paths, the crossing of the held
drop count under the existing bound, the 400 ps budget of ``atom_ready``, and
the counts through a core or fab reset. ``+test=range_mixed`` (drops among
spread atoms at full rate), ``+test=cut_step`` (drops under discard),
``+test=reset_core`` and ``+test=reset_fab`` (with drops in the step) and
``count_saturation`` (``DROP_COUNT`` at 65535) cover them. The runs of rows F
to J run on the patched copy of release 1.1, and run record 11 gives their
results. The bench's checks of rows G and J were seen to fail on copies of
the 1.1 RTL with the fault of the row put back.

A review of the plan for release 1.2, spare cells in the base layers as a
stage on the final 1.1 database, gave rows K to N. It worked from the
requirements and the landed project across ordinary operation, limits, mode
changes and the budgets. The cases worked without a fault were the gated-flop
share, idle power, utilization (about 66% with the spares), the SLVT share,
the kit's cells for the mix, one tie cell driving about 28 inputs, shift
through gated leaves, the chain ends, equivalence with the spares and
``dont_touch`` left off the flops. Equivalence does hold, as the equivalence
checker of the placed netlist proves against the 1.1 RTL, but sign-off's
register check leaves the spare flops undecided, which run record 12
describes. The clock slew at the typical corner and the hold margin with one
more sink on a leaf were left open by the review, and run record 12 gives
both as measured on the 1.2 layout.

A review of the plan for release 1.3, the range interrupt enable made in
metal alone on the final 1.2 database, gave rows O to S. It worked from the
requirements and the landed project across ordinary operation, limits, mode
changes and the budgets. The cases worked without a fault were the function
(a 1.0 driver gets the interrupt behaviour of 1.0, and a range event always
comes with ``IRQ.done``), a fab reset alone, a core reset alone and an access
in the first cycle after each reset, TABLE reads beside the new read term,
the size of the fix (about eight cells of the AHB corner), the nets that it
needs, the free-running leaf of the ``CTRL`` flops, the setup budget of the
AHB ports, the gated share, idle power, port-register skew and IR drop. The
runs of rows O to S are on the 1.3 copy and layout, and run records 14 and 15
give their results.

A review of the plan for release 2.0, the 1.3 function laid out anew at 1.2
GHz with the outline, pins and pin order of the 1.0 GHz part, gave rows T to
X. It worked from the requirements, the grade's limits and the landed
project with its 1.0 and 1.3 reports, across the budgets, limits, errors
and mode changes. The cases worked without a fault were the throughput and
port arithmetic (18 x 0.833 ns = 15 ns an atom, 433 and 333 ps inside), the
grade's limits, IR drop, idle power with about 20% SLVT, the worst register
path, the crossings at 833 ps, ``core_rst_n`` into registers, the shift mode,
the outline and area, the spare flops with a counterpart in the RTL, and the
bench and power at the new period. The runs of rows T to X are on the
grade's copy and layout, and run records 16 and 17 give their results.
Row Y was found afterwards by the project bench's late synchronizers on the
grade's RTL, and row Z by reading the grade's bench and by its new
``reset_table`` run.

Rows AA to AD were found by verification of releases 1.3 and 2.0 at their
ports and by reading, after 2.0 had landed. Release 2.1 carries each fix in
both grades, and its runs are on the grade's copy at 833 ps and at 1 ns
(run record 19). Row AB also closes the variant of row S.
