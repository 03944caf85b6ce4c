Hamburg-ACQ
===========

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release_notes
