Arithmetic and unit boundaries
==============================

This page fixes every number format and rounding step of the engine, and the
signals that pass between its units. The reference model in ``model/`` follows
it bit for bit, and so does the RTL. Where this page and the model disagree,
the model is taken as right and this page is corrected.

Rounding
--------

Every rounding step in the engine is round to nearest, ties to even, applied
to a two's complement value by an arithmetic right shift of ``s`` bits:

* ``q = x >>> s`` (floor), ``r = x & (2^s - 1)``, ``h = 2^(s-1)``
* the result is ``q + 1`` when ``r > h``, or when ``r == h`` and ``q`` is odd,
  and ``q`` otherwise.

We write this ``rne(x, s)``. No step needs saturation except the weight.

Distances and table index
-------------------------

A position is unsigned 8.16 grid units (24 bits), relative to the brick
origin. For one axis with position ``p``:

* the footprint start is ``g0 = p[23:16] - 2``, and the support points are
  ``g0 + k`` for ``k = 0..5``. The ``ORIGIN`` register takes no part, since
  the positions are already relative to it. An atom at x = 5.25 has
  ``g0`` = 3 and spreads onto x = 3 to 8. The footprint must lie inside the
  brick, as the range rule below gives, and the datapath keeps only the low
  4 bits (x, y) or 3 bits (z) of ``g0``.
* for ``k = 0..5`` the distance is ``d_k = p[15:0] + (2 - k) * 65536``, a
  signed value with 16 fraction bits, so ``|d_k| <= 3 * 65536``.
* the squared distance ``s_k = rne(d_k * d_k, 18)`` has 14 fraction bits and
  lies in 0 to 147456 (18 bits).
* the table index is ``s_k >> 12`` (0 to 36) and the interpolation fraction is
  ``f_k = s_k & 4095``.

All six support points lie inside the brick of 16 x 16 x 8 points when
``g0`` is 0 to 10 on x and y and 0 to 2 on z, which is when the integer part
``p[23:16]`` is 2 to 12 on x and y and 2 to 4 on z. The rule reads all eight
integer bits of each axis and none of the fraction. An atom is in range when
every axis passes.

Release 1.0 relies on the import block to keep every atom in range and does
not check. An atom out of range is spread with the low bits of ``g0``, so its
footprint wraps onto the far faces of the brick. New in release 1.1, the input
buffer applies the rule to each atom as it is written and drops an atom out of
range before the weight unit sees it (*Acamar-CSE interface*, section
"Particle input"). Three positions on x show the rule, with y and z in range:

========  ==========  ========  ================================  ===========
x         Field       ``g0``    Release 1.0 spreads onto          Release 1.1
========  ==========  ========  ================================  ===========
14.5      0x0E8000    12        x = 12 to 15, then 0 and 1        dropped
21.25     0x154000    19        x = 3 to 8                        dropped
12.99     0x0CFD71    10        x = 10 to 15                      spread as
                                                                  in 1.0
========  ==========  ========  ================================  ===========

The second atom is the one that a narrow check misses. Its integer part 0x15
has low bits 5, which lie in range, and 1.0 spreads it onto the same points as
an atom at x = 5.25. A check that reads only the low bits of the integer part
would let it through, so the guard compares all eight. The third atom sits at
the top of the range. Its footprint ends on x = 15, and its fraction does not
matter. On z the same rule keeps z = 4.75 (points 2 to 7) and drops z = 5.0.

Table and weight
----------------

A table word is 28 bits, ``{slope[13:0], base[13:0]}``, with ``slope`` signed
and ``base`` unsigned. Entries 37 to 63 are never read by the weight unit.
The weight is::

    w = base + rne(slope * f, 12)        (slope * f is signed, 26 bits)
    w = min(max(w, 0), 16383)            (unsigned Q0.14)

Products
--------

The charge ``q`` is a signed 16-bit integer. Each product keeps 10 fraction
bits and fits in 26 signed bits:

==========  ===========================  ================================
Product     Formula                      Count per atom
==========  ===========================  ================================
``A_i``     ``rne(q * wx_i, 4)``         6 (one per x column)
``T_ij``    ``rne(A_i * wy_j, 14)``      36 (one per row)
``C_ijk``   ``rne(T_ij * wz_k, 14)``     216 (one per point)
==========  ===========================  ================================

``C`` is sign-extended to 32 bits and added to the grid point at
``(x0 + i, y0 + j, z0 + k)``, wrapping. A grid point has 10 fraction bits.

Point order and banks
---------------------

The 216 points of an atom are numbered ``n = 36 i + 6 j + k``: row
``r = 6 i + j``, with ``k`` fastest. With ``L`` lanes (6 to 12), cycle ``c`` of
an atom carries points ``c L`` to ``c L + L - 1`` (those below 216) on lanes
0 to ``L - 1``, so an atom takes ``ceil(216 / L)`` cycles (18 at 12 lanes).

A grid point ``(x, y, z)`` lies in word ``w = z >> 1`` of column ``(x, y)``,
low half for even ``z``. The word is held in bank ``b = {y[0], w[1:0]}`` at
address ``a = {x[3:0], y[3:1]}``. The drain sends word ``64 x + 4 y + w`` as
the ``k``-th word of the brick.

Unit boundaries
---------------

Core units take ``clk`` (their gated core clock) and ``rst_n``, the output of
the core reset synchronizer, which is used as a synchronous reset by every
control register. Datapath registers have no reset. Valid signals are active
high and a transfer happens on a clock edge where valid and ready are both
high.

=====================  =====================================================
Boundary               Signals
=====================  =====================================================
atom input to weight   ``valid``, ``ready``, ``x``, ``y``, ``z`` (24 bits
                       each), ``charge`` (16), ``tag`` (8). Markers never
                       reach the weight unit: the step controller takes them
                       from the head of the input buffer. In release 1.1
                       neither does an atom out of range, for which
                       ``valid`` stays low while the buffer pops it.
weight to table        ``read``, ``address`` (6). Data ``read_data`` (28)
                       is valid in the cycle after ``read``.
host to table          ``host_valid`` (one cycle), ``host_write``,
                       ``host_address`` (6), ``host_write_data`` (28);
                       ``host_done`` one cycle later, with
                       ``host_read_data``. Only used while the core is idle.
weight to tensor       ``set_valid`` with the oldest complete weight set:
                       ``wx``, ``wy``, ``wz`` (6 x 14 bits each),
                       ``charge``, ``tag``, ``x0``, ``y0`` (4), ``z0`` (3).
                       ``set_release`` (one cycle) frees it.
tensor to lanes        per cycle ``lane_valid``, and per lane ``enable``,
                       ``t`` (26), ``wz`` (14), ``x``, ``y`` (4), ``z`` (3).
lane to route          three cycles later: ``enable``, ``product`` (26),
                       ``x``, ``y``, ``z``.
route to bank          per bank ``valid``, ``address`` (7), ``data`` (64,
                       two sign-extended points), ``mask`` (2, bit 0 for
                       the low point).
drain and clear        ``clear_valid`` and ``clear_address`` to every bank;
to banks               ``drain_valid`` (one per bank) and ``drain_address``.
                       Each bank returns ``drain_data_valid`` and
                       ``drain_data`` a fixed number of cycles later.
=====================  =====================================================

No bank is ever offered more than one of a contribution, a clear and a drain
read in the same cycle. The step controller keeps them apart in time: clearing
only after a core reset, before any atom is taken, and draining only once
every unit upstream of the banks is empty.
