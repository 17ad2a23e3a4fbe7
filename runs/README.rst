Runs
====

These are the runs of the layout flow and of the sign-off command that decided
something, oldest first. Slack is in ps at the slow corner for setup and the
worst corner and mode for hold. Figures come from the router's own reports,
except in the sign-off rows, which give sign-off's. The placement rows of
record 00 time ideal clocks and give the placement stage's area. Area counts cells and the
nine macros (2335 um2) in a core of 15319 um2. Overflow is what the global
route left, and DRC the router's markers after the detailed route.

===  ===================================  =================  =====  ======  ================  ========  ===  ==========
Run  What changed                         Stage reached      WNS    TNS     Hold              Overflow  DRC  Area (um2)
===  ===================================  =================  =====  ======  ================  ========  ===  ==========
00   first netlist, 5% margin             placement          -18.7  -28.9                                    9290
00   10% margin in synthesis              placement          -44.4  -910.8                                   9329
00   lane operands, copied selects        placement          -9.1   -28.5                                    9450
01   macros joined by nearest net         clock tree         +27.7  0       +5.2
01   last-level nets, table clock buffer  clock tree         +23.3  0       +6.6                             9765
02   first route, functional mode only    GDS                +35.0  0       +7.4              0         0    9878
03   first whole sign-off                 sign-off, 13 fail  +40    0       -230 (shift)      0         0    9878
04   both modes, root and port buffers    final              +5.8   0       -9.3 (shift, FF)  0         0    9987
04   macros on copies of leaf buffers     final              +0.4   0       +2.2 (shift, FF)  0         0    10019
05   new netlist, all of the above        GDS                +18.3  0       +3.4 (shift, FF)  0         0    10002
05   second whole sign-off                sign-off, 5 fail   +13.8  0       +7.3 (FF)         0         0    10002
06   gate test enables on scan_en         GDS                +20.1  0       +6.8 (FF)         0         0    10035
06   third whole sign-off                 sign-off, 1 fail   +10.7  0       +6.6 (FF)         0         0    10035
06   fourth whole sign-off, recorded      SIGNOFF PASS       +10.7  0       +6.6 (FF)         0         0    10035
06   make signoff at commit f286f00       SIGNOFF PASS       +10.7  0       +6.6 (FF)         0         0    10035
07   origin, grid_first and discard       GDS                +20.0  0       +6.0 (shift, FF)  0         0    9988
07   whole sign-off with the record       SIGNOFF PASS       +16.7  0       +6.9 (FF)         0         0    9988
07   make signoff at commit e4f029d       SIGNOFF PASS       +16.7  0       +6.9 (FF)         0         0    9988
08   count and tag without reset          sign-off, 2 fail   -3.8   -3.8    +7.4 (FF)         0         0    10004
08   scan order, scan_in bound, margins   SIGNOFF PASS       +39.2  0       +4.6 (FF)         0         0    9882
08   make signoff at commit d42a983       SIGNOFF PASS       +39.2  0       +4.6 (FF)         0         0    9882
09   cases A to E, first layout           sign-off, 1 fail   +22.0  0       +6.8 (FF)         0         0
09   test_mode released for repair        sign-off, 1 fail   +21.3  0       +7.1 (FF)         0         0
09   scan_en too, repair after timing     sign-off, pass     +30.2  0       +7.9 (FF)         0         0
09   grid framing and fab mark gate       GDS                +23.0  0       +4.2 (FF)         0         0    9976
09   whole sign-off with the record       SIGNOFF PASS       +28.0  0       +5.9 (FF)         0         0    9976
10   make signoff, release, at 9abaa37    SIGNOFF PASS       +28.0  0       +5.9 (FF)         0         0    9976
11   1.1 ECO, first checks                part, 2 fail       +27.4  0       +4.5 (FF)         0         0
11   1.1 gate names, sinks listed         sign-off, 1 fail                                           0         0
11   1.1 gate copies, one size up         SIGNOFF PASS       +28.4  0       +5.0 (FF)         0         0    10043
11   make signoff, both, at b6de6b4       SIGNOFF PASS       +28.4  0       +5.0 (FF)         0         0    10043
12   1.2 spares, first frozen check       part, 1 fail                                        0         0
12   1.2 spares, record                   SIGNOFF OPEN       +28.5  0       +3.3 (FF)         0         0    10105
13   1.2 with the release bars            sign-off, 1 fail   +28.5  0       +3.3 (FF)         0         0    10105
13   make signoff, three, at 9e7b6ac      SIGNOFF OPEN       +28.5  0       +3.3 (FF)         0         0    10105
14   1.3 metal fix, logic checks          part, 1 fail                                        0         0
15   1.3 metal fix, record                SIGNOFF OPEN       +28.5  0       +3.3 (FF)         0         0    10105
15   make signoff, four, at 6eddcf9       SIGNOFF OPEN       +28.5  0       +3.3 (FF)         0         0    10105
16   2.0, spares alone, placement         placement          -30.8  -1600                                    9640
16   2.0, row T and spares, placement     placement          -24.4  -346                                     9676
16   2.0 first pass, record               SIGNOFF OPEN       +26.4  0       +5.0 (FF)                   0    10472
17   2.0 with patch 40, placement         placement          -40.5  -745                                     9633
17   2.0 release build, record            SIGNOFF OPEN       +30.3  0       +4.8 (FF)         2         0    10476
17   make signoff, five, at ab3b9ec       SIGNOFF OPEN       +30.3  0       +4.8 (FF)         2         0    10476
18   2.0 with patch 50, placement         placement          -39.2  -594.5                                   9683
18   patch 50, first layout, record       stopped, crossing  +18.7  0       +6.0 (FF)                   0    10502
18   2.0 with the grade's scan script     SIGNOFF PASS       +25.9  0       +6.6 (FF)         1         0    10511
18   make signoff, five, at 70ed478       SIGNOFF PASS       +25.9  0       +6.6 (FF)         1         0    10511
19   2.1 repairs, layout at 833 ps        GDS                +22.5  0       +4.6 (FF)         10        0    10449
19   2.1 sign-off, 1.2 GHz, record        SIGNOFF PASS       +28.1  0       +4.2 (FF)         10        0    10449
19   2.1 sign-off, 1.0 GHz, record        SIGNOFF PASS       +195  0       +4.2 (FF)         10        0    10449
===  ===================================  =================  =====  ======  ================  ========  ===  ==========

The first row of record 11 ran only sign-off's timing, electrical,
equivalence and frozen checks, and the second failed the clock slew at the
typical corner, whose figures were not kept. Record 11's rows are the
release 1.1 ECO on the 1.0 layout, signed off by its own configuration.
Record 12's rows are the release 1.2 spare stage on the 1.1 layout, whose
first row ran only sign-off's frozen and structure checks. Its second row is
open on one item that ``tb/pending`` holds as a tool row. Record 13's rows
are release 1.2's runs with the release bars, which fail on that item, and
the clean-checkout run of all three releases, whose 1.0 and 1.1 runs passed
with the release bars as in records 10 and 11. Record 14's row is the release
1.3 metal fix on the 1.2 layout, checked by sign-off's frozen, structure,
equivalence and RTL checks alone before its tool row was written, and record
15's rows are the whole run of 1.3 with the record and the clean-checkout run
of all four releases. Both whole runs of 1.3 are open on one item that
``tb/pending`` holds as a tool row.
Record 16's rows are release 2.0, the 1.2 GHz grade laid out anew: its
placements before and after the changes of row T, with the spare wrapper in
both, at the layout flow's placement timing, and its first whole run with
the record, whose global-route overflow was not kept. Record 17's rows are
the grade with patch 40 of row Y, its whole run with the record, whose
global route left two gcell edges over by one track that the detailed route
cleared, and the clean-checkout run of all five releases. The grade's whole
runs are open on the locked bench's ``ahb`` run, which ``tb/pending`` lists
as an ordinary miss of the grade, not a tool row. Record 18's rows are the
grade with patch 50 and its bench patches: the placement, the first layout,
whose run with the record was stopped after its crossing check failed on a
scan link (its slack is the router's), the layout with the grade's own scan
script and its whole run with the record, whose global route left one gcell
edge over by one track that the detailed route cleared, and the
clean-checkout run of all five releases. Slack in the rows of records 16 to
18 is against 833 ps, and so is that of record 19 but its 1.0 GHz row,
against 1 ns.
The rows of record 04 were run on one placement of the earlier netlist and
not taken through sign-off. The first three rows of record 09 were scratch
layouts checked only by sign-off's timing and electrical checks, with the
router's slack, and their area was not taken. The first row of record 01 stopped at the clock
tree, so its area was not reported.
