Reference model
===============

The reference model is a small C library that computes the grid of one step
from the 64-entry table and the step's atoms. It follows
every rounding step, saturation and wrap of *Arithmetic and unit boundaries*,
and the testbench compares the drained grid with its output word for word.
When the model and that page disagree, the model is right and the page is
corrected.

We keep every value in 64-bit signed integers. C leaves the right shift of a
negative number to the implementation, so ``cse_floor_shift`` divides and
then corrects the truncated quotient, and ``cse_rne`` builds on it. Grid
points are summed as ``uint32_t``, which wraps without overflow. No
floating point is used, except for the Gaussian table in the generator.

Programs
--------

``make model`` builds three programs under ``build/model/``.

================  ==========================================================
Program           Use
================  ==========================================================
``gen_cases``     Writes every test case into the directory given, with
                  fixed seeds. ``make cases`` runs it on ``tests/cases``.
``cse_selftest``  Hand-computed checks of the model, run by
                  ``make check-model``. It exits 1 on any mismatch.
``cse_trace``     Prints every intermediate value of one atom of a case.
================  ==========================================================

``make check-cases`` generates the cases again under ``build/model/cases``
and compares them with the committed ones, which must match byte for byte.
The generator uses its own random number generator (splitmix64), so the
files do not depend on the C library or the compiler.

The self-test covers ``rne`` at ties for positive and negative values,
interpolation at ties, one weight saturating at 0 and one at 16383, squared
distances at both ends of their range, footprint starts at both ends, the widest products (charge -32768 with every weight 16383), a grid
point wrapping past 2^31 in both directions, and one whole atom. The atom is
worked by hand in the comments of ``model/cse_selftest.c``. Its fractions
are all 0 and its table holds only two non-zero words, so 27 of its 216
points are non-zero and every value can be checked on paper. Two of its
products are ties, one rounding away from zero and one toward it.

Tracing an atom
---------------

``cse_trace CASE_DIRECTORY ATOM [LANES]`` takes the table and atoms
of a case and prints, for atom ``ATOM`` (counted from 0, markers not
counted), its 18 weights with their distances, squares, table indices and
fractions, then the 6 ``A`` values, the 36 ``T`` values and the 216 ``C``
values. Each ``C`` comes with its grid point, drain word, bank and bank
address, and with the cycle and lane that carry it at ``LANES`` lanes
(12 by default). For example, ``build/model/cse_trace tests/cases/smoke 0``
starts with::

    axis  k   g  distance  square  index     f  word     weight
    x     0   3    147456   82944     20  1024  fd88541    1305
    x     1   4     81920   25600      6  1024  f1c9e3b    7511
    x     2   5     16384    1024      0  1024  e1effff   15902

Gaussian table
--------------

Except for the extremes case, every case uses the Gaussian table with
sigma = 1.0 grid unit. Entry ``i`` stands for ``d^2 = i/4``:

* ``base_i = round(16383 * exp(-(i/4) / 2))`` for ``i = 0..64``
* ``slope_i = base_(i+1) - base_i``, clamped to -8192..8191

Entries 37 to 63 are never read, but they are written like the others. The
generator stops if a base value lies within 10^-6 of a rounding tie, so a
different math library cannot change the files.

=====  =======  ======  ===========
Index  Base     Slope   Word
=====  =======  ======  ===========
0      16383    -1925   ``e1effff``
4      9937     -1168   ``edc26d1``
16     2217     -260    ``fbf08a9``
36     182      -21     ``ffac0b6``
=====  =======  ======  ===========

Test cases
----------

An atom's footprint start is drawn as ``x0`` and ``y0`` in 0 to 10 and ``z0``
in 0 to 2, and its position on each axis is ``(g0 + 2) * 65536 + fraction``,
relative to the brick origin. Every case writes a non-zero ``ORIGIN``, whose
low bits would move the footprints if the engine used it for addressing.
Tags are random.

============  =====  =====  ========  ==========================================
Case          Atoms  Steps  Origin    Contents
============  =====  =====  ========  ==========================================
``smoke``     5      1      072114    Five fixed atoms, including both brick
                                      corners and fractions 0x0000 and 0xFFFF.
                                      The first sits at x = 5.25 with
                                      ``ox`` = 20, so its footprint is x = 3
                                      to 8.
``workload``  256    1      185030    Random starts, fractions and charges.
                                      Used for the throughput figure and the
                                      power activity.
``overlap``   216    1      05e30f    72 chains of three atoms with starts
                                      ``x0`` = 0, 5, 10. In even chains
                                      ``y0`` steps by 4 and in odd chains by 2,
                                      so the first cycle of each atom in a
                                      chain touches the words of the last, or
                                      last but one, cycle of the atom before
                                      (forwarding distance one or two at 12
                                      lanes). ``z0`` changes at every atom
                                      boundary, by 1 or 2 modulo 3, so all six
                                      changes occur. A word that one atom
                                      writes with a half masked is then
                                      forwarded into an atom that adds to both
                                      halves, or the other way round.
``extremes``  64     2      fe80f9    Random table words, 25 weights saturating
                                      at 0 and 18 at 16383. Charges -32768,
                                      32767, 1, -1, 0, 2, -3 and random.
                                      Fractions 0x0000, 0xFFFF, 0x8000 and
                                      random. Starts at 0, at the last legal
                                      value and random.
``steps``     11     4      11f53c    Steps of 1, 3, 0 and 7 atoms, so the
                                      empty step is two markers back to back.
============  =====  =====  ========  ==========================================

The overlap chains meet their forwarding distances only at 12 lanes. At
fewer lanes the same case still checks the grid, but the distances differ.
No case drives a grid point past 2^31. That needs more than 64 contributions
near 2^25 to one point, so the wrap is covered by the self-test alone.

File formats
------------

Each case directory holds the files below. Every file starts with one
``//`` line that names the generator and the case, and ``$readmemh`` reads
all of them. All values are hexadecimal.

================  ===========  ===================================================
File              Lines        Each line
================  ===========  ===================================================
``table.hex``     64           7 digits, ``{slope[13:0], base[13:0]}``
``origin.hex``    1            6 digits, ``{oz, oy, ox}``
``atoms.hex``     one per      25 digits. Bit 96 is ``atom_step_end`` and bits
                  transfer     95:0 are ``atom_data``. Every step ends with a
                               marker line (bit 96 set, all other bits 0).
``count.hex``     1            8 digits, the number of data lines in
                               ``atoms.hex`` (the comment line is not counted)
``drops.hex``     one per      the step's drop count (release 1.1 only)
                  step
``grid<s>.hex``   1024         16 digits, word ``k = 64x + 4y + w`` of step
                               ``s`` in drain order, with point ``z = 2w`` in
                               the low half. Every step starts from a clear
                               brick.
================  ===========  ===================================================

Release 1.1
-----------

The model of release 1.0 takes only atoms in range. It refuses an atom whose
footprint leaves the brick as a fault of the input, so no 1.0 case holds one.
The model of release 1.1, kept as ``eco/model.patch``, applies the range
rule of *Arithmetic and unit boundaries*, section "Distances and table
index". An atom out of range adds nothing to the grid, and the model counts
it in its step's drop count. Each case of release 1.1 holds ``drops.hex``
with the expected drop count of every step, which is 0 throughout for the
five cases above.
