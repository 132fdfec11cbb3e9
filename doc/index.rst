Snoop filter
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   models
   integration
   eco
