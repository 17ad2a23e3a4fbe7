Third review, signed off
========================

A review of the changes made after the RTL freeze found five cases (rows 22
to 26 of the review table). Four changed the RTL: ``CTRL.discard`` became a
request that the core acknowledges, ``atom_ready`` stays low while a marker
waits, the done and core reset events retire only after a whole handshake
with a fab reset mark that makes them rise again, and each enable level is
held until the core's idle level answers it, in place of the settle count.
The bench's new tests then found two more faults: ``grid_last`` and
``grid_first`` stayed high for part of a cycle after a core reset had dropped
``grid_valid``, and at a 10 ns core clock a fab reset just after a core reset
gave ``IRQ.core_reset`` twice. Both were fixed in commit 2944163, whose
layout is the one signed off here.

Constant nets left out of repair
--------------------------------

The first layout of the new RTL met setup and hold, but sign-off's electrical
check failed on a net that timing repair had left behind::

    FAIL  electrical   9 of 13 items passed, 353 s
            fail slew/func/SS: 20 pins over; worst g_bank_gate[1].bank_clock_gate.gate/SE 0.4967 ns (at most 0.32)

An ``INVx1`` and a ``BUFx2`` drove the ``SE`` pins of twelve coarse clock
gates across the die. The net is ``test_mode``, which both modes hold
constant by case analysis, so electrical repair never looked at it and the
earlier layouts had passed by chance. Releasing ``test_mode`` for the repair
at placement and on the global routes cleared it, and the next layout failed
the same way on ``scan_en`` into bank 0's pipeline (341 ps). Both ports are
now released for every electrical repair, and the repair on the global routes
runs once more after timing repair, which had put the weak inverters there.
The electrical check then passed 13 of 13 on a scratch layout and on the
final one.

Final layout
------------

``make gds`` at commit 2944163, 8 threads. The router's figures:

=============  ============  ==========  ==========
Stage          Setup, slow   Hold, slow  Hold, fast
=============  ============  ==========  ==========
global route   +36.0         +9.2        -0.6
repaired       +17.2         +18.4       +7.7
routed         +23.0         +20.6       +4.2
=============  ============  ==========  ==========

No ECO round was needed (setup above its 20 ps aim, hold above 3 ps). The
whole sign-off with ``--record`` at commit 54ca4d9 (the views renewed from
this layout) passed::

    PASS  slack        45 of 45 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 1775 s
            note: survivor 12 (all): rtl/cse_event.sv:54: ctrl.done_event.fab_reset stuck at 1 ...
            note: survivor 103 (control): rtl/cse_event.sv:72: bit 0 of the value after 'if (!acknowledge) begin' stuck at 1 ...
            note: survivor 104 (control): rtl/cse_weight.sv:302: 'd_valid && advance' stuck at 1 ...
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acamar_cse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks and the four-state reset run passed on the same layout.

=================================  ==================  ==================
Figure                             Record 08           This record
=================================  ==================  ==================
Setup, SS (sign-off)               +39.2 ps            +28.0 ps
Hold, FF (sign-off)                +4.6 ps             +5.9 ps
IR drop, VDD and VSS               0.52%, 0.73%        0.46%, 0.71%
Power, workload, TT                82.6 mW             83.0 mW
Coverage, lines and branches       100%, 97.7%         100%, 97.9%
Mutants, all and control           30/30, 17/20        29/30, 18/20
Synthesized cells (size check)     36,804              36,795
Placed cells                       44,015              45,096
Utilization                        64.5%               65.1%
SLVT share                         5.2%                4.7%
Gated flops                        98.2%               97.1%
Port registers from mean arrival   14.5 ps             9.9 ps
Idle power, share of workload      2.6%                3.3%
Die area (goal at most 16,430)     16,423 um2          16,423 um2
=================================  ==================  ==================

The three surviving mutants are argued in the verification plan, section
"Surviving mutants", each backed by a white-box check of the project bench
that fails with its condition forced. The mutants of ``cse_event`` show at
the ports only as a synchronizer resolving late, which the interface allows.
Placed cells count every standard cell but taps and fill, as the
utilization check does, so they include the clock tree, repair buffers and
the scan lockup latches.
