Zilinar-ENC
===========

.. toctree::
   :maxdepth: 2

   plan
   interface
   implementation
   design_review
   integration
