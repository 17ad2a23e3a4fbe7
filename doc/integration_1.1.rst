Integration figures of release 1.1
==================================

Release 1.1 keeps the pins, the outline and the constraints of 1.0, so
*Acamar-CSE integration notes* hold for it as they stand. Its hand-off views
are those of ``views/release-1.1/`` and ``make eco-views``, and the figures
below are read from them, from the idle check on the 1.1 layout and from the
whole sign-off run of the 1.1 configuration, in the same way as the 1.0
figures.

.. include:: integration_figures_1.1.rst
