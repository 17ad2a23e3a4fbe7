Both modes in the layout
========================

After the first whole sign-off run we changed four things in the stages from
the clock tree on, and judged them on one placement of the same netlist
before running sign-off again:

* both modes are timed and repaired, each at the slow and fast corner.
* buffers at the ``fab_clk`` root bring its mean latency up to the core
  tree's (12 BUFx4, 138.7 ps to 417.7 ps at the slow corner).
* every port gets a BUFx2 before the tree (148 inputs, 114 outputs).
* each bank macro hangs on a copy of its leaf buffer, and repairs on the
  routes keep 15% of the slew limit and 10% of the capacitance limit in hand.

The first try had everything but the buffer copies, and its repair on the
routes left one shift hold end short at the fast corner. The ECO round did not
mend it::

    eco: before, setup 1.0 ps, hold -7.5 ps
    eco: after, setup 1.0 ps, hold -7.6 ps

With the copies the ends met. The setup margin at the slow corner is now set
by scan inputs into ``fab_clk`` registers, such as ``scan_in[3]`` to
``cdc.reset_request_sync.stage_two``. In the functional mode ``scan_in`` is a
``core_clk`` input with 400 ps of input delay, and the path to a fab register
counts as a crossing bounded to 1000 ps, so the shift hold buffers on it eat
into that bound.

=====================  ============  ==========  ============  ============  ==========
Final, router's view   Setup slow    Hold fast   Shift hold    Shift hold    Area
                                                 (slow)        (fast)
=====================  ============  ==========  ============  ============  ==========
First route            +35.0 ps      +7.4 ps     not timed     not timed     9878 um2
Without copies         +5.8 ps       +6.1 ps     +8.2 ps       -9.3 ps       9987 um2
With copies            +0.4 ps       +5.8 ps     +20.1 ps      +2.2 ps       10019 um2
=====================  ============  ==========  ============  ============  ==========

The repairs added about 3,800 hold buffers in all (3,091 at the tree and 772
and 750 on the routes in the last run). Most sit on scan inputs, whose hold
check the functional mode keeps. Both tries reached a clean detailed route.
Neither was run through sign-off, since the netlist changed before the next
whole run.
