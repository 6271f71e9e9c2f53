DJEMBE-HA
=========

DJEMBE-HA is the cross-die home-node tracker and conflict arbiter of one compute die, built on ASAP7
at 800 MHz as a top with eight copies of one hardened slice.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   verification
   design_review
