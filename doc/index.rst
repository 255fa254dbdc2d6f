Zilinar-ENC
===========

.. toctree::
   :maxdepth: 2

   plan
   area_plan
   interface
   verification
   implementation
   signoff
   design_review
   integration
