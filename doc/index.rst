.. ======================================================================
.. index.rst    Top page of the tme documents
.. ======================================================================

=============
Meizhou-TME
=============

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC, a hard block in ASAP7 at 850 MHz. It matches the first fragment of
each MPI partitioned or persistent receive, turns every fragment into a
DMA write, and reports ready partitions to the host in order.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
