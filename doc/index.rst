Quabbin-MS mesh row
===================

Quabbin-MS is one row of the on-die mesh of a 64-core server processor, eight mesh stops and the row's own logic,
built in ASAP7 for 1.1 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   design_review
   integration
   release-notes
