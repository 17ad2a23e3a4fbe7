Release 1.2, the release run
============================

Two runs follow record 12: a whole sign-off of the 1.2 configuration with the
release bars on the build of record 12, and ``make signoff THREADS=8`` from a
clean clone of commit 9e7b6ac, which rebuilt and signed off all three
releases.

The 1.2 configuration with the release bars
-------------------------------------------

On the build of record 12, after its figures were recorded, the whole run of
``signoff/acamar_cse_spares.toml`` with ``--release`` compared the record and
failed on the one open item, since the release bars allow nothing open::

    ERROR equiv        5 of 6 items passed, 305 s
            error registers: 28 of 9854 registers' next states are undecided: spare_0_0_flop0, ... [open: tool: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL acamar_cse_spares (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Every other check passed, as in record 12. Release 1.2 is therefore not
signed off with the release bars while the tool row stands, and ``make
signoff`` runs its configuration without them.

Clean-checkout run
------------------

``make signoff THREADS=8`` ran in a clone of commit 9e7b6ac beside the
project's working folder, so that the locked files stood beside it, with
``build/`` an empty folder under ``/var/cache``. It built the 1.0 layout,
the 1.1 ECO and the 1.2 spare stage, the views of all three, then ran the
three sign-offs side by side at four jobs each::

    SIGNOFF PASS acamar_cse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acamar_cse_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN acamar_cse_spares (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

The lock passed for all three and the records compared. The 1.0 and 1.1
reports give ``release: true``, and all three give nothing left unrun.

===========================  ===========  ===========  ===========
Figure (sign-off)            1.0          1.1          1.2
===========================  ===========  ===========  ===========
Setup slack, slow (ps)       +28.0        +28.4        +28.5
Hold slack, worst (ps)       +5.9         +5.0         +3.3
Cells added, frozen check    (none)       1,279        527
Cells removed                (none)       554          0
Nets rerouted                (none)       3,146        263
Power, workload (mW)         83.0         83.1         83.2
===========================  ===========  ===========  ===========

The layouts came out as in records 10, 11 and 12 (1.0 routed slow setup
+23.0 ps and hold +4.2 ps before its ECO round, the 1.2 stage with 33 groups,
494 spare cells and chains of 614 and 615 flops), and the committed views of
all three equal the rebuilt ones.

The own checks, both four-state reset runs and the floorplan and scan check
then passed on all three layouts, and the integration figures of all three
came out as committed (the clone had no changed file afterwards):

======================  ==============  ==============  ==============
Own check               1.0             1.1             1.2
======================  ==============  ==============  ==============
SLVT share              4.7%            4.7%            4.6%
Clock-gated flops       97.1%           96.9%           96.9%
Utilization, routed     65.1%           65.6%           66.0%
Port registers          +9.9 ps         +16.9 ps        +16.8 ps
Idle power              3.3%            3.4%            3.4%
Scan shift, longest     610 flops       613 flops       615 flops
Floorplan and scan      pass            pass            pass
Reset run, RTL          ``BENCH PASS``  ``BENCH PASS``  ``BENCH PASS``
Reset run, netlist      ``BENCH PASS``  ``BENCH PASS``  ``BENCH PASS``
======================  ==============  ==============  ==============

The 1.1 and 1.2 checks ran in the 1.1 copy of the sources, so their RTL run
is that of 1.1 for both. For 1.2, ``make spares-check-spares`` passed and
``make spares-equiv`` ended in ``Verdict: EQUIVALENT (exit 0)``. The self-test
of the floorplan and scan check on the final 1.0 layout failed each of its
cut inputs for its own fault (a fab flop after the lockup latch, a stranger
and an unlisted spare in a fence, a wire on M8) and passed the plain cut.

The three sign-off runs side by side used at most 28.8 GB of the machine's
47 GB. The whole ``make signoff`` took 96 minutes. ``bash .ci/run`` with an
empty ``HOME`` in another clean clone, of the commit that followed, gave
``14 passed, 0 failed`` in 24 minutes, ``make spares-function`` among them.

What was not run
----------------

The sign-off command's register check of 1.2 stays open on the 28 spare
flops, with its stand-ins passing. No metal-only change has been made with
the spares.
