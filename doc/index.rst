Maturin-PRS documents
=====================

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
