Rovigo-UXQ
==========

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   verification
   design_review
