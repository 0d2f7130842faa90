Jericho-SCL
===========

Jericho-SCL is the four-layer scaler and compositor bank of a phone display
processor, a flat ASAP7 block running at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
