.. ======================================================================
.. r02_area.rst    Shared datapaths and the synthesized count
.. ======================================================================

r02: shared datapaths
=====================

The per-unit Yosys counts of r01 showed a counter unit of 7,920 cells
with only 64 flip-flops. At most one counter bank is written in a
cycle, because the ingress never issues two fragments into one bank
and never lets a bind's cycles meet a fragment's write. One modify
datapath now serves the four banks, with the write word broadcast and
only the owning bank enabled. An induction proof in Yosys of the old
against the new unit under those issue rules found them equal.

The posting and the bind never share a cycle of the bucket store, so
they now share the wildcard-list and way comparators. The mask below
each template's pointer was removed, because every bit below a pointer
is already set. The per-unit counts changed as below (generic Yosys,
eight entries).

.. table:: Per-unit cells before and after

   ================  ========  ========
   Unit              Before    After
   ================  ========  ========
   ``tme_counter``   7,920     2,264
   ``tme_complete``  6,491     5,546
   ``tme_post``      6,926     6,611
   ``tme_bind``      5,491     2,696
   ================  ========  ========

The flow's synthesis (``make synth``) went from 56,842 to 52,169 cells
at commit ``3ba0415``. Port traces of the smoke bench were identical
before and after, and the bench's results did not change.
