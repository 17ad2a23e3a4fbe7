Acamar-CSE
==========

Acamar-CSE is the Gaussian charge-spreading engine of the molecular dynamics
ASIC, one flat ASAP7 macro at 1.0 GHz, with a 1.2 GHz grade; release 2.1 is one
layout for both. These pages describe it, starting with
the specification.

=====================================  ==================================================
Page                                   Content
=====================================  ==================================================
*Acamar-CSE specification*             operation, units, pipeline, banks, drain, step
                                       sequencing, resets, clocks, clock gating and scan
*Arithmetic and unit boundaries*       number formats, rounding and the signals between
                                       units
*Reference model*                      the C model and the generator of the test cases
*Floorplan and power grid*             die size, macros, pins, the power grid and the
                                       spare cells
*Timing constraints*                   the ``func`` and ``shift`` modes and every budget
*Acamar-CSE interface*                 ports, registers and what is seen at them
*Acamar-CSE integration notes*         what the chip provides around the macro, and the
                                       hand-off views
*Integration figures of release 1.1*   port timing, pins and power of the 1.1 views
*Integration figures of release 1.2*   compatibility with 1.1, figures of the 1.2 views
                                       and the spare groups
*Integration notes of release 1.3*     drivers on the range interrupt enable, the
                                       spares used, compatibility with 1.2 and figures
*Integration notes of release 2.0*     the 1.2 GHz grade: what carries over from the
                                       1.0 GHz part, the via windows, timing models,
                                       power and figures
*Integration notes of release 2.1*     the current release of both grades: what a
                                       chip with 1.3 or 2.0 changes, what software
                                       sees, and figures at both clocks
*Release notes*                        each release by commit, with its views, figures
                                       and sign-off runs, and what the figures leave out
*Design review*                        faults found in the design and the runs that
                                       cover them
*Verification plan*                    the reference model, the testbench runs, the
                                       other function checks and what they leave out
=====================================  ==================================================
