Zilinar-ENC
===========

.. toctree::
   :maxdepth: 2

   plan
   interface
   verification
   implementation
   signoff
   design_review
   integration
