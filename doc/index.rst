Rovigo-UXQ
==========

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   verification
   protocol_models
   design_review
