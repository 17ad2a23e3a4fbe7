Acamar-CSE
==========

Acamar-CSE is the Gaussian charge-spreading engine of the molecular dynamics
ASIC, one flat ASAP7 macro at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   spec
   arithmetic
   model
   floorplan
   interface
   integration
   design_review
