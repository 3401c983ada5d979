Leatherback-RFS
===============

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   physical
   pads
   integration
   models
   verification
   design_review
