Maturin-PRS documents
=====================

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   b0
   release
   design_review
