Autoharp-NAT
============

Autoharp-NAT is the connection-tracked NAT rewrite engine of the 400G DPU. It looks
each packet's connection up in a cuckoo key table, checks and advances its TCP state,
and rewrites the header at 600 Mpps as one flat ASAP7 block at 1.2 GHz.

.. toctree::
   :maxdepth: 2

   interface
   specification
   integration
   models
   design_review
