Timing constraints
==================

The engine has two clocks that never share a phase in normal operation. The
core clock runs the whole datapath at 1.0 GHz, and the fab clock runs the AHB
slave and its registers at 400 MHz. Everything between them crosses through
two-stage synchronizers. We time the block in two modes, ``func`` and
``shift``, with one SDC file for each in ``constraints/``. Both are in ps and
fF, the units of the ASAP7 Liberty files, and both keep the clock names
``core_clk`` and ``fab_clk`` because the specification's limits are written
against them.

Clocks
------

==========  =====  ===========  ========================  =======================
Clock       Mode   Period (ps)  Setup uncertainty (ps)    Hold uncertainty (ps)
==========  =====  ===========  ========================  =======================
core_clk    func   1000         30                        8
fab_clk     func   2500         75                        8
core_clk    shift  10000        75                        8
fab_clk     shift  10000        75                        8
==========  =====  ===========  ========================  =======================

In ``shift`` the tester drives one 100 MHz clock into both clock ports, so the
two clocks have the same waveform and we time paths between them like any
other path. That is what the scan chains need, because a chain may run from
fab flops into core flops through a lockup latch.

Port budgets
------------

Every budget is the time that the neighbouring block takes, and counts from
the mean clock arrival at our own registers. The SDC gets that reference from
``at_mean_arrival`` in the sign-off command's SDC library, which gives the
plain clock before the clock tree exists and the register nearest the mean
arrival after it.
Because of that, the insertion delay of our own tree never eats into a
budget. Only the skew between a port register and the mean does.

=============================================  =========  ========  =========  ======
Ports                                          Clock      In (ps)   Out (ps)   Load
=============================================  =========  ========  =========  ======
``atom_valid``, ``atom_data``,                 core_clk   400       400        5 fF
``atom_step_end``, ``atom_ready``
``grid_ready``, ``grid_valid``,                core_clk   500       500        10 fF
``grid_data``, ``grid_last``,
``grid_first``
``ahb_*``, ``irq_done``                        fab_clk    1100      1100       5 fF
``fab_rst_n``                                  fab_clk    400
``test_mode``, ``scan_en``, ``scan_in``,       core_clk   400       400        5 fF
``scan_out``
``core_rst_n``                                 none       bounded
=============================================  =========  ========  =========  ======

Every input is driven by ``BUFx2_ASAP7_75t_R``, and every ``-min`` delay is 0,
so a port register must hold its data through the hold uncertainty and the
skew on its own. In ``shift`` every port has 2000 ps on the clock of its
domain, and scan ports go on ``core_clk``.

The budgets leave the following time inside the block, before the 5% late
derate:

* An atom input has 1000 - 400 - 30 = 570 ps to its first register, less setup.
* ``grid_data`` has 1000 - 500 - 30 = 470 ps from its register, and the drain
  drives every grid output straight from a register.
* An AHB input has 2500 - 1100 - 75 = 1325 ps, so the address and control
  decode of the slave fits in one fab cycle with room to spare.

``fab_rst_n`` is the HRESETn of the bus. It is released synchronously to
``fab_clk`` and used directly as the fab domain's synchronous reset, so it is
an ordinary fab_clk input with the 400 ps budget of the other ports.

On-chip variation
-----------------

Every cell and net delay is derated by 5% early and late, on clock and data
paths alike. The two SRAM types (``fakeregfile_128x64`` and
``fakeram7_64x28``) have a typical view only, so their own delays take 10% at
every corner. For example, the grid macro's read clock-to-output of 218 ps
counts as 240 ps late and 196 ps early, and that late figure is where the
bank's read-modify-write loop starts.

Case analysis
-------------

===========  ======  =======  =====================================================
Port         func    shift    Reason
===========  ======  =======  =====================================================
test_mode    0       1        selects the reset synchronizer's output and lets the
                              clock gates follow their enables in ``func``, and
                              bypasses the synchronizer and opens every gate in
                              ``shift``
scan_en      0       1        scan flops take functional data in ``func`` and their
                              scan input throughout ``shift``
===========  ======  =======  =====================================================

Neither port is held at the same value in both modes, so both values are
timed somewhere.

Exceptions
----------

Only ``func`` has path exceptions. Each one keeps a bound, because a false
path or a clock group would leave the path with no limit at all.

``core_rst_n``
  The core reset asserts at any time and only its release is synchronized, so
  the port has no input delay. All its paths, through the synchronizer's clear
  to every core control register and to ``atom_ready`` and ``grid_valid``, get
  ``set_max_delay 1000 -ignore_clock_latency``. Output delays still count at
  the end of such a path, so ``atom_ready`` and ``grid_valid`` are low at the
  neighbour within one core period of the reset falling. Hold and removal are
  cut with ``set_false_path -hold``, because an asynchronous assertion has no
  edge to hold against.

``core_clk`` to ``fab_clk`` and back
  Every crossing is a level into a two-stage synchronizer, or data that its
  sender holds until the handshake's acknowledge (the table access, the step
  figures and the table read data). The receiver uses held data no
  sooner than two of its own cycles after the request arrives, so the data only
  has to settle well inside that. We bound every crossing path in both
  directions to one core period with ``set_max_delay 1000
  -ignore_clock_latency``, which is the shortest period of the two and still
  far from binding. Hold across the crossing is cut with ``set_false_path
  -hold``, because the clocks have no phase relation.

``scan_in`` into ``fab_clk`` flops
  A chain that starts in the fab domain takes ``scan_in`` on the scan input of
  a fab flop. The port is timed on ``core_clk``, so the crossing bound of one
  core period would apply, counted from the port budget of 400 ps behind the
  mean clock arrival. That left about 150 ps for the route from the north
  pins to the control port and the hold buffers that shift needs, and one
  layout missed it by 3.8 ps. In ``func`` the scan input is never selected,
  because ``scan_en`` is held at 0, so the path carries no crossing. It gets
  ``set_max_delay 2000 -ignore_clock_latency``, inside one fab period, which
  is more specific than the clock-level bound and takes its place.

``shift`` has no path exceptions.

Synthesis margins
-----------------

Synthesis reads ``func`` at the slow corner and builds paths between registers
as if they were 10% longer, to leave room for what placement and the clock
tree take. It takes the clocks as arriving at every register at once, which is
the same reference as the port budgets.

Inferred clock gates in shift
-----------------------------

Clock gates that synthesis infers have their test enable tied low. The scan
stage of the layout flow connects it to ``scan_en``, which ``shift`` holds at 1
by case analysis, so the flops behind those gates are clocked and timed in
``shift``.

Release 2.0
-----------

The 1.2 GHz grade has its own ``func`` constraints, ``grade/constraints/
func.sdc``, which follow its 833 ps period everywhere and are otherwise
those of 1.0. ``core_clk`` has a period of 833 ps with the same 30 ps setup
and 8 ps hold uncertainty, and ``fab_clk`` and the OCV, drivers and loads are
unchanged. The port budgets keep their absolute values (400 ps outside the
block on the particle port, 500 ps on the grid port, 1.1 ns on the AHB
port), because the neighbours' delays do not shrink with the period. The
bounds that scale with the period are the core reset's paths through the
synchronizer's clear (833 ps), the crossings between the clocks (833 ps),
and the paths that force ``atom_ready`` and the grid outputs low in the
cycle in which ``core_rst_n`` falls: each is bounded at 833 ps from the pin
to the port, which with the port's output delay leaves 433 ps inside the
block for ``atom_ready`` and 333 ps for ``grid_valid``, ``grid_first`` and
``grid_last`` (row V of *Design review*). ``shift`` is that of 1.0 at 10 ns.
