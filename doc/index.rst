Grain analyzer
==============

.. toctree::
   :maxdepth: 1

   specification
   interface
   ellipse_algorithm
   tile
   top_units
   config_and_reset
   floorplan
   flow
   integration
   model
   testbench
   gate_level
   own_checks
   power_ratio
   design_review
