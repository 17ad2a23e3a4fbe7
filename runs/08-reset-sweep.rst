Count and tag through a core reset, signed off
==============================================

A sweep of core resets just after the last grid word, added to the
``reset_core`` run, found that a done event which the fab domain had already
seen could be reported with ``ATOM_COUNT`` and ``LAST_TAG`` of 0 (18 of 40
resets, at 3 to 8 core cycles after the last word). The core reset cleared
the count and tag that the core holds for the handshake before the fab domain
had taken them. Those two registers now have no reset, and all twelve runs
pass, at every lane count from 6 to 11 as well.

First layout
------------

``make gds`` rebuilt every stage from synthesis. The router's final view met
setup by 7.2 ps and hold by 2.5 ps (shift, fast corner). The whole sign-off
with ``--record`` failed two checks, and was stopped after them::

    FAIL  slack        44 of 45 items passed, 319 s
            fail setup/func/SS: -0.003776 ns (at least 0), scan_in[1] to ahb.table_write_data[0]$_DFFE_PP_/SI
    FAIL  crossings    8 of 9 items passed, 388 s
            fail synchroniser/ctrl.status_idle$*: ... stage 1 of 2 (cdc.done_request_sync.stage_one)
            must feed one flip-flop of its own clock and nothing else, and feeds
            cdc.done_request_sync.stage_two, scan_lockup_5

Both were faults of the flow that the earlier layouts had passed by chance.

The chains put their fab flops first and pass to the core flops through a
lockup latch. The scan stage kept a chain from ending on a synchronizer's
first stage, but not its fab part, so in two chains a fab first stage fed the
lockup latch. Each domain part of a chain now ends on a flop that is no first
stage. In chain 5 the fab part held only first stages, so its last member
traded places with ``ahb.table_write_data[0]`` from chain 1.

The setup miss was a scan input reaching the scan pin of a fab flop, which
``func`` never selects. The crossing bound of one core period counted from
the 400 ps port budget left about 150 ps for the route from the north pins
and the hold buffers that shift needs. That path now has its own bound of
2 ns (*Timing constraints*, section "Exceptions"). The repairs after detailed
routing and in the ECO round also aim for 20 ps of setup slack, since
sign-off's extraction read the path about 10 ps later than the router's.

Second layout
-------------

The router's figures after each stage:

=============  ============  ==========  ==========  ==========
Stage          Setup, slow   Hold, slow  Hold, fast  Shift hold
=============  ============  ==========  ==========  ==========
global route   +26.8         +4.9
routed         +31.3         +19.2
final          +30.9         +19.2       +4.3        +4.3
=============  ============  ==========  ==========  ==========

No ECO round was needed, and the final stage reported 0 antenna violations
and 0 router markers.

The whole sign-off at commit c328b9b with ``--record`` then passed, and
wrote the new figures to ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 312 s
    PASS  crossings    9 of 9 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1302 s
    SIGNOFF PASS acamar_cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that decide the targets::

    setup/func/SS  pass 0.039207 ns (at least 0), tensor.y3_wy[1]$_DFFE_PP_/QN to tensor.t1_low[31]$_DFFE_PP_/D
    hold/func/FF   pass 0.004608 ns (at least 0), route.address[41]$_DFFE_PP_/QN to route.low[135]$_DFFE_PP_/SI
    drop/VDD       pass 0.52114 % (at most 2), 3.65 mV at clkbuf_leaf_9__2698_ (106.029, 93.15)
    drop/VSS       pass 0.72614 % (at most 2), 5.08 mV at macro_clock_buffer_5 (64.233, 92.88)
    port_skew/func/SS/core_clk pass 0.014794 ns (at most 0.05); 0 of 288 port registers over
    slew/func/TT   pass 38.61 ps (at most 60); 0 of 9743 pins over
    coverage lines pass 100 % (at least 90), 760 of 760 covered
    coverage branches pass 97.721 % (at least 90), 343 of 351 covered
    mutants all    pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The worst setup path now lies between ``core_clk`` registers, in the tensor
unit. The same three control mutants as in record 07 survive. Full power
under the workload is 82.6 mW at the typical corner, of which 58.4 mW are the
macros' estimates.

``make signoff`` at commit d42a983 then ran in the project's build folder.
The layout stages were up to date, so it ran the whole sign-off, the own
checks, the four-state reset run and the hand-off views, in 24 minutes at 8
threads. The figures equal those of the recorded run, and the record now
compares them::

    PASS  bench        16 of 16 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 1353 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS acamar_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 16 chains, longest 609 flops, 1250 shift cycles
    BENCH PASS

Own checks
----------

``make checks`` at 4 threads on the same layout:

==========================================  ===================  ==========
Check                                       Figure               Limit
==========================================  ===================  ==========
SLVT share of cells                         5.2%                 28%
Flops behind a clock gate                   98.2% (9,566/9,738)  90%
Utilization of the placed design            64.5%                54% start
Register clock arrival, slow corner         375 to 412 ps
Port registers from the mean arrival        -14.5 ps             50 ps
Idle standard-cell power, typical corner    2.6% (0.652 mW)      15%
Scan shift at 100 MHz                       16 chains, 608/609   all pass
==========================================  ===================  ==========

The routed design has 44,015 standard cells (7,463.5 um2), 2,868 taps and
the nine macros. The workload's standard-cell power is 24.762 mW at the
typical corner.
