Release 1.0
===========

The release run was made from a clean clone of commit 9abaa37, tagged
``v1.0``, with ``build/`` a new link to an empty cache folder. ``make
signoff THREADS=8`` built every stage from synthesis, wrote the hand-off
views, ran the whole sign-off with the release bars, then the own checks, the
four-state reset run and the integration figures. It took 40 minutes, of
which the sign-off command took 31, beside a ``make bench-lanes`` at 4
threads.

The layout came out the same as in record 09, stage by stage::

    timing: routed slow setup wns 23.0 ps tns 0.0 ps failing 0
    eco: before, setup 23.0 ps, hold 4.2 ps

and the committed views equal the rebuilt ones. The sign-off run ended::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 376 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... setup_slack_ns=0.027997 hold_slack_ns=0.005878 power_mw=83.045 ...
    SIGNOFF PASS acamar_cse: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives ``release: true`` and nothing left unrun. The own checks
that followed passed with the figures of record 09 (SLVT 4.7%, gated flops
97.1%, utilization 65.1%, port registers within 9.9 ps of the mean arrival,
idle power 3.3%, 16 chains shifted), the four-state reset run ended in
``BENCH PASS``, and ``make integration-figures`` wrote the committed tables
again unchanged.

The surviving mutants, the typical-only SRAM views, the DRC deck's 36 of 176
windows, the 919 compare points on random cycles and the other limits listed
in *Release notes*, section "What the figures leave out", stand as in
record 09. Nothing is pending.
