Sanaga-FEC
==========

Sanaga-FEC is the RaptorQ encoder (RFC 6330) of the satellite gateway
baseband chip, in IHP SG13G2 at 117.19 MHz. It forwards each source block
from the packet engine to the framer and then sends as many repair symbols as
firmware configures, at a mean of 7.5 Gb/s or more. The top level
``sanaga_fec`` holds the control units, and four hardened ``fec_slice``
partitions hold the symbol memory and the XOR datapath.

The plan is the specification of the design, and the interface specification
defines what is seen at the ports and registers. Integration starts from the
integration notes.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   datapath
   control
   configuration
   model
   verification
   flow
   pins
   checks
   budgets
   design_review
   integration
   release
