Release 2.0, trial netlist, placement and first full pass
=========================================================

Release 2.0 is the 1.2 GHz grade of the 1.3 function (*Acamar-CSE
specification*, section "Release 2.0"). This record gives its first
synthesis, the failing endpoints at placement before and after the changes
of row T of *Design review*, the port paths, and the first full pass through
the clock tree, routing and GDS. The grade builds with ``make grade-gds
THREADS=8`` into ``build/grade``; the endpoint tables come from ``make
grade-endpoints`` (placement, ideal clocks, placement parasitics) and ``make
grade-endpoints-final`` (final layout, propagated clocks, extracted
parasitics), both at the slow corner with the grade's OCV and uncertainty.

Trial netlist
-------------

The first synthesis of the grade, on the 1.3 RTL without the grade's
patches, at commit fa59526, counted 37,262 cells (LVT 86.5%, RVT 4.0%, SLVT
9.5%), and synthesis estimated the 833 ps clock met with 2 ps to spare. Its
placement failed 38 endpoints at ideal clocks, worst -26.9 ps: 27 in the
lanes (worst -25.2 ps), 10 in the tensor unit (-20.7 ps) and one from the
weight unit to ``scan_out`` (-4.2 ps). That build was not kept, and the
figures are those of its commit message.

The builds below were made in this record's session. The one before the
changes of row T holds the 1.3 RTL with the spare wrapper alone (``make
grade-endpoints GRADE_DIR=... GRADE_PATCHES=grade/rtl/30-spares.patch``, in
a scratch folder); the other is the grade with patches 10 to 30, as
committed at 211711c, the first full pass. Run record 17 gives the same
tables for the grade as released, with patch 40 of row Y.

=====================================  ====================  ====================
Figure                                 Before row T          With row T
=====================================  ====================  ====================
Cells at synthesis                     38,115                38,241
Flops                                  9,876                 9,973
LVT, RVT, SLVT at synthesis            85.0%, 5.5%, 9.5%     85.8%, 5.5%, 8.6%
Failing endpoints at placement         151, worst -30.8 ps   38, worst -24.4 ps
=====================================  ====================  ====================

Failing endpoints at placement, by unit and class:

=================  =====================  ==================  ==================
Unit               Class                  Before row T        With row T
=================  =====================  ==================  ==================
``weight``         register to register   121, -12.9 ps
``weight``         register to port       1, -30.8 ps
``g_lane[*]``      register to register   23, -19.8 ps        26, -24.3 ps
``tensor``         register to register   6, -11.6 ps         1, -5.8 ps
``drain``          register to register                       7, -5.4 ps
port               port to port                               4, -13.2 ps
=================  =====================  ==================  ==================

The port-to-port paths of the second placement are the reset paths from
``core_rst_n`` to the forced outputs, before the electrical repair of
placement buffers them; on the final layout they meet their bounds (below).
The weight unit's failures of the first placement are placement noise of the
same netlist's datapath: the weight unit's logic is the same in both, and no
weight endpoint fails in the second. Both placements lie within the target of
about -42 ps (5% of the period).

Port paths
----------

Delay from the pin to the register, worst path of each port, at placement
and on the final layout:

=========================  =============================  =============  =============  =============
From                       Worst endpoint (with row T)    Before row T   With row T     Final layout
=========================  =============================  =============  =============  =============
``grid_ready``             ``drain.credits``, ``shown``   195.7 ps       165.3 ps       188.8 ps
``atom_valid``             ``atom_in.count[0]``           282.1 ps       107.6 ps       221.2 ps
``atom_data``              ``atom_in.head``               269.8 ps       57.5 ps        214.3 ps
``atom_step_end``          ``atom_in.head[96]``           65.4 ps        60.4 ps        187.8 ps
=========================  =============================  =============  =============  =============

Before the change, ``atom_valid`` reached ``atom_in.head[40]`` and
``atom_data[23]`` the range flag ``atom_in.second_outside``. The final
figures include the port buffers and the wires to the port registers; all
lie within the budgets of about 270 ps (grid) and 370 ps (particle), with
33.1 ps of slack on ``grid_ready`` and 106.3 ps or more on the particle
port. The reset paths of row V on the final layout: ``core_rst_n`` to
``atom_ready`` 334.3 ps (bound 433 ps, +98.7 ps), to ``grid_valid`` and
``grid_first`` 273.4 ps (bound 333 ps, +59.6 ps), to ``grid_last`` 299.7 ps
(+33.3 ps).

First full pass
---------------

The layout flow's own timing (``timing:`` lines of the stage logs) of the
grade at 211711c:

=====================  ===============  ===============  ===============
Stage                  Setup, slow      Hold, slow       Hold, fast
=====================  ===============  ===============  ===============
Clock tree             +9.8 ps          +12.1 ps         +5.5 ps
Global route           +9.4 ps          +4.3 ps          +0.4 ps
After repair           +15.0 ps         +14.2 ps         +7.0 ps
Routed                 +20.6 ps         +13.3 ps         +5.1 ps
=====================  ===============  ===============  ===============

The clock tree's worst path was ``grid_ready`` to ``drain.shown[4]``, 204 ps
from the pin, with the capturing clock 65 ps earlier than the mean, and the
mean core latency is 376 ps. The removal-check hold buffers of the reset
synchronizer sit on its own branch after the fork. The router left no
marker, and the via windows (768) were kept free of M7 from the power grid
on. On the final layout every unit has margin (``units:`` lines of ``make
grade-endpoints-final``): the bank loop +29.1 ps (grid macro read data to
``stage3_sum``), the lanes +24.4 ps, the weight unit +21.2 ps and the tensor
unit +20.8 ps, so the bank loop closed on the LVT netlist without SLVT on the
select, early macro clocks or a new adder.

The whole sign-off run of this build with the record ended ``SIGNOFF OPEN
acamar_cse_1200mhz (not signed off): 26 passed; open: bench, coverage,
mutants, gatesim``, open on the locked bench's ``ahb`` run alone, with setup
+26.4 ps, hold +5.0 ps (fast corner, on a scan link in bank 3), clock slew
40.0 ps at the typical corner, IR drop 0.89% on the worse rail and 101.0 mW
under the workload. Its record rows were replaced by those of run record
17.
