PPM receiver block
==================

The ``ppmrx`` block receives 16-ary PPM from the detector's time-to-digital converters, recovers the slot clock and decodes the serially concatenated code of rate 1/2 in IHP SG13G2 at 103 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   frontend
   decoder_inner
   decoder_outer
   control
   model
   design_review
   integration
