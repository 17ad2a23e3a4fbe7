Release 2.0, the grade's bench and sign-off
===========================================

Release 2.0 of run record 17 ended ``SIGNOFF OPEN`` on the ``ahb`` run of the
bench that it took from 1.3. Reading the whole bench found more figures of
the 1 ns core period than that sweep (row Z of *Design review*). Some of
them moved parts of a grade run back to 1 ns, and the done-event windows of
the core reset sweep were 1 GHz counts. This record gives the grade's bench
patches, their comparison with the 1.3 bench at 1 ns, the new ``reset_table``
run and what it found on 1.3 and on the grade, the grade rebuilt with RTL
patch 50, and its sign-off with the release bars.

The grade's bench
-----------------

The bench patches of ``grade/tb/`` apply to the grade's copy after its RTL
patches. Patches 10 to 40 change only figures that stood for a 1 ns core
period, and patch 50 adds the ``reset_table`` run. The table lists every
figure of the 1.3 bench that depends on the core period and that the
patches change. P is the core period and F the ``fab_clk`` period.

=================================================  ================  ================  =====
Figure                                             1 ns              833 ps            Patch
=================================================  ================  ================  =====
Period after the enable pulses at two periods      1.0 ns            0.8333333 ns      10
Period after the fab resets at 10 ns               1.0 ns            0.8333333 ns      10
Period of the discard without reset and after it   1.0 ns            0.8333333 ns      10
Period of the step with the restored table entry   1.0 ns            0.8333333 ns      10
``ahb`` sweep phases, (P/2)(0.1 + 0.12 step)       0.05 to 0.47 ns   0.04 to 0.39 ns   20
Done event lost, reset in cycle k up to            2                 2                 30
Done event kept from cycle 2 + ceil(F/P)           5                 6                 30
The same, late, 2 + ceil(2F/P)                     7                 9                 30
Cycles swept, to the late bound + 1                1 to 8            1 to 10           30
Steps of the sweep, one a reset                    40                50                30
Step capacity of the case arrays                   40                64                30
Wait states, 4 + ceil(4P/F) + ceil(5P/F)           8 (41 at 10 ns)   8 (40 at 10 ns)   40
Step of the core reset into a TABLE access         1.0 ns            0.833 ns          40
=================================================  ================  ================  =====

Every other figure was read and left as it was, with its reason: reset
edges and sampling points are already fractions of P (0.3P, 0.4P); poll
counts, time-outs and the watchdog bound work that gets shorter at 833 ps;
fab-cycle counts (the ERROR edges 4 and 5, ``ACKNOWLEDGE_EDGES`` 3, the fab
reset sweeps, ``LONG_RESET_FAB_CYCLES``) do not depend on P; the bound for an
event that must not come back after a fab reset, 5 + ceil(16P/F), was
already in both cycles (12 and 11 against derived bounds of 8 and 7); the
12-cycle ``DISABLE_SLACK`` stays above the 5.25 and 5.5 cycles that the rule
gives; the 10 ns stretches are chosen against F; and the ``FIGURE`` lines
in ns are reports. The rules are those of *Acamar-CSE interface*, section
"Windows between the clocks".

Patch 60 lets the bench script give the simulator every kit model file that
defines a cell of the RTL, so ``make grade-bench`` runs on the grade's own
copy with its spare wrapper, and patch 70 runs both four-state reset runs
at the period of the grade's design description.

The patched bench at 1 ns
-------------------------

``make grade-bench-compare`` ran the 1.3 bench and the patched bench on two
copies of the 1.3 sources at 1 ns, the twelve runs and each again at late
seeds 1 to 10, and compared the logs line for line::

    PASS bench compare: 132 logs compared, all the same

Both sides ended ``BENCH PASS``. ``make grade-bench-compare-selftest`` turns
the first ``done event kept`` of the patched ``reset_core`` log into
``lost`` and the comparison fails::

    FAIL bench compare: 132 logs compared, 1 differ or are missing

The ``reset_table`` run of patch 50 is not in 1.3's run list, so the
comparison leaves it out.

The grade's bench at 833 ps
---------------------------

On the grade's copy with patches 10 to 40, sign-off's bench passed all
twelve runs, ``ahb`` included, whose enable pulses now meet phases of 0.04
to 0.39 ns. ``make grade-bench`` passed every run and all late runs. The
core reset sweep after the last grid word kept the done event as follows
(k: kept of runs), the ordinary run first and the ten late runs summed:

=========  ====  ====  ====  =====  =====  =====  =====  =====  =====  =====
Run        1     2     3     4      5      6      7      8      9      10
=========  ====  ====  ====  =====  =====  =====  =====  =====  =====  =====
Ordinary   0/5   0/5   1/5   3/5    5/5    5/5    5/5    5/5    5/5    5/5
Late       0/50  0/50  5/50  15/50  26/50  29/50  40/50  50/50  50/50  50/50
=========  ====  ====  ====  =====  =====  =====  =====  =====  =====  =====

The bench asks the event kept from 6 and, late, from 9, and lost up to 2.
The simulator rounds the half period to whole femtoseconds, so its core
clock runs at 833.334 ps, 3P is 2 fs longer than F, and the event is in
fact kept from cycles 5 and 8 in these runs, one cycle inside the bench's
bounds.

Core reset against a TABLE access
---------------------------------

Patch 40 of row Y keeps the core from serving a TABLE request that a core
reset has made stale. The new ``reset_table`` run asks whether the 1.0 GHz
part has the same fault, since the specification allows a core reset of
four core cycles while the fab side's view of the core lags the reset by
up to three fab edges. It places the fall of a four-cycle core reset in
the middle of every gap between the rising edges of ``core_clk`` and
``fab_clk``, from three fab cycles before the data phase of a TABLE write
starts to four after, and again for a TABLE read. The outcome can change
only where the fall crosses an edge, and the narrowest gap is 0.14 ns at
1 ns. At 1 ns the fab edges meet two phases of ``core_clk``, so the sweep
runs twice (25 and 24 places), and at 833 ps once (28 places). Each access
must end as *Acamar-CSE interface*, section "Resets at the ports", allows,
the table master check must never fire, and the whole table is read back
at the end.

Release 1.3 at 1 ns has the fault, with synchronizers on time and late.
With the fall just after the fab edge that starts the data phase, the fab
side takes the access on its stale view, raises the request two fab edges
later, and the core, out of reset, serves it during the clear::

    reset_table pass 0 position 10: fall  -0.070 ns from the data phase, 0.070 ns after core_clk: write ERROR/3 old, read ERROR/3
    BENCH FAIL: table master check: host access while the core is not idle (enabled 0, engine empty 0) (test reset_table, 5889.510 ns, core cycle 5889)

With late synchronizers every seed from 1 to 10 failed, at a fall 2.32 ns
before the data phase. The same sweep with longer resets on the 1.3 RTL at
1 ns:

=========================  =======  =======  =======  =======  =======  ====  ====
Reset, core cycles         4        5        6        7        8        9     10
=========================  =======  =======  =======  =======  =======  ====  ====
Synchronizers on time      fail     pass     pass     pass     pass     pass  pass
Late seeds 1 to 10         10 fail  10 fail  10 fail  10 fail  5 fail   pass  pass
Every synchronizer late    fail     fail     fail     fail     fail     pass  pass
=========================  =======  =======  =======  =======  =======  ====  ====

The request reaches the core after m fab cycles and k core edges (2 and 2
on time, 3 and 3 late), so a reset of N core cycles is safe once N is at
least ceil(mF/P) + k - 2, which gives 5 and 9 at 1 ns. The README and
*Release notes* list the fault as open in releases 1.0 to 1.3, with the
rule that integration holds ``core_rst_n`` low for nine core cycles or
more. The grade without patch 40 fails the run plain and at all ten late
seeds, so the run sees the fault.

The grade with patch 40 passed the plain run, and the table master check
never fired at any late seed, but five of the ten late runs failed the
bench's bound of 8 wait states::

    reset_table pass 0 position 23: fall   7.309 ns from the data phase, 0.191 ns after core_clk: write ERROR/7 old, read ERROR/7
    BENCH FAIL: ahb_hreadyout low for 9 fab cycles running (test reset_table, 9849.150 ns, core cycle 11819)

At 833 ps a four-cycle reset keeps the core's own reset low for only 4.2 to
5.0 ns, so the fab side's synchronizer can sample it at a single fab edge.
When that change resolved late, ``STATUS.core_in_reset`` never rose, and
the waiting access was ended only by the core reset event, which crossed
late too. ``+late_only=reset_ +late_percent=100`` reproduced it, either
crossing late alone passed, and resets of 5 and 6 cycles passed every seed.
RTL patch 50 (``grade/rtl/50-held-core-reset.patch``) therefore gives the
fab side a copy of the core's reset that two
more synchronizer stages release two core edges later, low for 5.8 ns or
more after a four-cycle reset, which is more than the two fab cycles that a
late synchronizer needs. With it the run passes plain and at all ten late
seeds.

The grade rebuilt with patch 50
-------------------------------

RTL patch 50 adds two flops, so the grade was laid out again from synthesis
with ``make grade-gds grade-views THREADS=8``. Synthesis counted 38,464
cells, 9,975 of them flops (two more than before, the held stages), with
LVT 84.2%, RVT 5.5% and SLVT 10.2%.

The first layout closed at +18.7 ps, but sign-off's crossing check failed
on it, run with the record::

    fail reset/core_rst_n: core_rst_n to cdc.reset_state_sync.stage_one: stage 1 of 2 (cdc.reset_state_sync.stage_one) must feed one flip-flop of its own clock and nothing else, and feeds cdc.reset_state_sync.stage_two, scan_lockup_6

The scan script never lets a chain's fab segment end on a synchronizer's
first stage, which would feed the lockup latch, but it found first stages
only among flops whose D cone reaches a scan flop of the other clock. The
reset synchronizer's flops stay off the chains, so the fab flop that takes
the core's reset state was never counted, and in this placement it ended
the fab segment of chain 6. The grade's own copy of the scan script
(``grade/flow/scan.tcl``) gives those flops a clock domain too. The scan
stage then counted 170 first stages instead of 169, and the flop went to
the head of chain 6. Releases 1.0 to 1.3 keep the released script, and
their whole runs pass the same crossing check, so no segment of theirs ends
on that flop.

The layout flow's own timing of the second layout, against the build of
run record 17:

=====================  ===============  ===============  ===============
Stage                  Setup, slow      Hold, slow       Hold, fast
=====================  ===============  ===============  ===============
Placement (ideal)      -39.2 ps
Clock tree             +9.3 ps          +13.8 ps         +5.4 ps
After repair           +15.2 ps         +16.5 ps         +7.3 ps
Routed                 +20.6 ps         +15.5 ps         +6.6 ps
Final                  +19.2 ps         +15.6 ps         +6.6 ps
Final, record 17       +25.2 ps         +14.8 ps         +5.8 ps
=====================  ===============  ===============  ===============

The router left no marker and no antenna. The abstract keeps the size,
the 294 pins and their shapes of 1.3 (``make grade-check-abstract``), and
all 768 via windows stay open (``make grade-check-windows``).

Whole run with the record
-------------------------

``signoff run signoff/acamar_cse_1200mhz.toml -j 8 --record`` on that build
ended::

    SIGNOFF PASS acamar_cse_1200mhz: 30 passed; not applicable: antenna, levels, faults, record

The record wrote the grade's new figures to ``runs/signoff.csv``. The bench
passed all twelve runs at 833 ps, the netlist runs all 24, and coverage and
mutants were judged on the whole bench with the release bars. The frozen
check passed ``ports``, ``pins``, ``pin_order`` and ``outline`` against the
final 1.3 DEF, the crossing check all 9 items with the held stage named in
the crossing list, and the equivalence check all 9,986 registers' next
states, the 66 spare flops among them.

=========================================  ======================  ======================
Figure (sign-off)                          Record 17               Record 18
=========================================  ======================  ======================
Setup, functional, slow                    +30.3 ps                +25.9 ps, ``grid_ready``
                                                                   to ``drain.shown[4]``
Hold, fast, both modes                     +4.8 ps                 +6.6 ps, a scan link in
                                                                   the particle input
Clock slew at registers, typical           41.9 ps                 40.5 ps
Port registers from the mean arrival       13.6 ps                 13.9 ps
Static IR drop, worst rail                 0.74%                   0.79% (VSS)
Power under the workload, typical          101.3 mW                101.7 mW
Wire length                                300,570 um              306,847 um
Cells synthesized (sign-off's count)       37,883                  38,455
Timed endpoints                            45,419                  45,430
Line and branch coverage                   100%, 98.0% (stand-in)  100%, 98.0%
Mutants caught, all and control            29/30, 18/20 (stand-in) 29/30, 18/20
=========================================  ======================  ======================

The survivors are those of *Verification plan*, section "Surviving
mutants": the done event's guard (mutant 12), the core reset event's guard
(104) and the weight unit's ``p_base`` load (105). No new one appeared.

Own checks
----------

On the same build, in the grade's copy, with ``THREADS=8``:

* ``make grade-checks``: SLVT 9.4% of cells, gated flops 98.0% (9,777 of
  9,975), utilization 68.6% (49,737 cells, 54.0% at the floorplan), port
  registers within 13.1 ps of the mean at the slow corner, idle power 3.5%
  of the workload's standard-cell power (1.120 of 32.376 mW), scan shift of
  all 16 chains (longest 624 flops), and the floorplan and scan check on the
  final DEF with its self-test, all passing.
* ``make grade-reset-x``: the four-state reset run on the grade's RTL and on
  its final netlist both end in ``BENCH PASS`` at the grade's period.
* ``make grade-check-spares``: every spare tied and unloaded, the 66 spare
  flops each on a gated leaf with its output on one scan input, and the
  self-test fails on the synthesized netlist.
* ``make grade-check-windows`` and ``make grade-check-abstract`` with their
  self-tests pass as in run record 17.
* ``make grade-endpoints-final``: no failing endpoint. From the pin,
  ``grid_ready`` reaches ``drain.shown[4]`` in 201.2 ps (+27.2 ps) and
  ``atom_data[91]`` the skid buffer in 235.5 ps (+99.2 ps), and the reset
  force takes 306.8 ps to ``atom_ready`` against 433 ps and at most 229.3 ps
  to the grid outputs against 333 ps.

A first pass of these checks ran with ``THREADS=4``. The layout stages'
stamps hold the thread count, so the copy's make laid the grade out again at
four threads while the first run with the record was reading it. That run
was stopped, the layout was rebuilt with ``THREADS=8``, which gave the same
views as the first eight-thread build, and the run above and these checks
were made on it.

Clean-checkout runs
-------------------

``make signoff THREADS=8`` from a clean clone of 70ed478, with an empty
``HOME`` and ``build`` a link to an empty cache folder, ran twice. The first
clone lay in a cache folder with no locked files beside it, so sign-off's
lock check had nothing to compare and was not applicable in all five runs.
It ended with exit status 0 in 4,901 s (82 minutes), left every committed
file as it was, and gave 1.0 ``SIGNOFF PASS`` (29 passed), 1.1 and 2.0
``SIGNOFF PASS`` (30 passed) with the release bars, and 1.2 and 1.3
``SIGNOFF OPEN`` (29 passed) on their tool rows. The grade's run with the
release bars gave the record's figures exactly. The second clone lay beside
the locked files, as a checkout of the project does:

    SIGNOFF PASS acamar_cse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acamar_cse_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_spares (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_metal (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    SIGNOFF PASS acamar_cse_1200mhz: 31 passed; not applicable: antenna, levels, faults

It ended with exit status 0 in 4,911 s (82 minutes) and left every
committed file as it was. The lock was compared in all five runs and the
records in all five, and the grade's figures were again those of the
record.

In both, ``make grade-bench`` passed every run and all 130 late runs, and
``make grade-bench-compare`` printed ``PASS bench compare: 132 logs
compared, all the same``, with its self-test failing on the changed
outcome::

    FAIL bench compare: 132 logs compared, 1 differ or are missing
      test_reset_core.log line 7:
        < core reset in cycle 3 after the last grid word of step 2 (pass 0, first fab edge 0.14 ns after it): done event kept
        > core reset in cycle 3 after the last grid word of step 2 (pass 0, first fab edge 0.14 ns after it): done event lost

Continuous integration
----------------------

``bash .ci/run`` in a clean clone of baba295, whose code is that of the
release, with an empty ``HOME``, ended ``15 passed, 0 failed`` in 476 s.
The grade's function checks, now with coverage and mutants on the whole
bench, took 202 s, the 1.0 project bench with its late runs 86 s and the
grade's early sign-off 89 s.

What failed or went unchecked
-----------------------------

* ``reset_table`` on the 1.3 RTL at 1 ns fails, plain and at all ten late
  seeds, and stays an open item of releases 1.0 to 1.3. The table of reset
  lengths came from the first failing place of each run and from a
  throwaway copy of the run that counted every failing place. It is not
  kept.
* ``reset_table`` needs the bench's white-box table master check, so it runs
  in ``make grade-bench`` only, on the RTL, and not in sign-off's bench or
  on the netlists. It does not place a fall on a clock edge, does not model
  a late release of the core's own reset synchronizer, and runs with
  ``fab_clk`` at 2.5 ns only.
* At 833 ps three core periods make one fab period, so the ``ahb`` run's
  pulses at the nominal period meet 4 phases instead of 8, and
  ``set_fab_phase`` may meet the asked phase or half a period later.
* The wait-state bound of bench patch 40 was checked against a phase sweep of the
  RTL's timing in a throwaway script, not kept, and by the runs. A TABLE
  access directly behind another could take one more wait state, and no
  run issues one.
* The bench's bounds for the fab reset sweeps (12 and 11 edges) and for the
  atoms taken after enable is cleared (12 core cycles) are looser than the
  rules give (8 and 7 edges, 5.25 and 5.5 cycles). They are kept as they
  were, since tightening them is not part of following the period.
