Loughor-SVD
===========

.. toctree::
   :maxdepth: 1

   specification
   arithmetic
   interface
   registers
   top_units
   top
   chain_protocol
   angle_unit
   partition
   protocol_models
   model
   verification
   constraints
   floorplan
   flow
   integration
   own_checks
   design_review
