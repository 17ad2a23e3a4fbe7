First route to GDS
==================

The first run through every layout stage started from the placed database of
the first placement (WNS -18.7 ps on ``core_clk`` at the slow corner, with
ideal clocks), with the slow and fast corners of the functional mode loaded
from the clock tree on. It reached the GDS in 2 minutes 6 seconds on 8
threads, and we took it to the first whole sign-off run.

The global route started with 8343 tracks of overflow on 3551 gcell edges and
cleared it in six extra passes. The tightest place is at the east side of the
bank group::

    [INFO GRT-9038] Overflow of the first routes: 8343 tracks on 3551 gcell edges, 1149 edges short of tracks.
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (107.2, 55.9) (109.4, 58.1) um: 101% of what detailed routing can fill; 0.1% of the die is above 100%.

The detailed route took 29 seconds and ended with no violation after eight
passes (4308 markers after the first). The repair on extracted wires changed
little, and the repair round of the ECO stage found nothing to do.

=====================  ==============  ==============  ==============
Stage                  Setup (slow)    Hold (fast)     Area
=====================  ==============  ==============  ==============
Clock tree             +23.3 ps        +6.6 ps         9765 um2
Global route           +29.8 ps        -2.7 ps         
Repaired global route  +22.5 ps        +7.8 ps         
Routed                 +35.3 ps        +7.3 ps         9878 um2
Final                  +35.0 ps        +7.4 ps         9878 um2
=====================  ==============  ==============  ==============

Area counts the cells and the nine macros (2335 um2), over a core of
15319 um2. The shift mode was not timed in this run.
