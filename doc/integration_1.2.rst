Integration figures of release 1.2
==================================

Release 1.2 is release 1.1 with spare cells added to the base layers. Its
function, register map, pins, outline and constraints are those of 1.1, so
*Acamar-CSE integration notes* and the figures of release 1.1 hold for it
apart from the timing figures below. Its hand-off views are those of
``views/release-1.2/`` and ``make spares-views``.

``make spares-compare-views`` compares the committed views of the two
releases. The abstracts have the same size and the same 294 pins in the same
shapes, and differ only in the routing obstructions. The timing models have
the same arcs and table sizes, and no table value moved by more than 4.2 ps
at the slow corner or 1.8 ps at the fast one. A design that has integrated
1.1 can take 1.2 by exchanging the views, and needs its own timing run only
to confirm those few ps.

The figures below are read from the 1.2 views, from the idle check on the
1.2 layout and from the whole sign-off run of the 1.2 configuration, in the
same way as those of the other releases.

.. include:: integration_figures_1.2.rst

Spare cells
-----------

The floorplan document's section "Spare cells" describes the groups and how
a metal-only fix uses them. The picture shows the groups over the 1.2 layout
(``make spares-picture``, from the spare list), the table below lists them
as the spare stage placed them, and ``views/release-1.2/spares.tsv`` lists
every spare.

.. image:: spares-1.2.png
   :width: 100%

.. include:: spares_1.2.rst
