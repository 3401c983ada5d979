Leatherback-RFS
===============

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   physical
   pads
   board_timing
   integration
   models
   verification
   design_review
   release
   release_1_1
   release_1_2
   release_1_3
