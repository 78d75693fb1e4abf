.. ======================================================================
.. interface.rst    Ports, formats, events and registers of tme
.. ======================================================================

=====================================
Meizhou-TME interface specification
=====================================

This document specifies what is seen at the ports and registers of the
``tme`` block. It is complete enough to verify the block from its ports
alone. Bit fields are given most significant bit first, and reserved
fields are driven as zero and ignored on input.

The document specifies revision 1.1 of the block. Revision 1.0 had the
same ports, ring registers, TAP instructions and register lengths,
clocks and resets, and differed only in the two items listed below.

.. table:: Differences from revision 1.0

   ===============================  ============  ============  =======
   Item                             Revision 1.0  Revision 1.1  Section
   ===============================  ============  ============  =======
   Cause order of a later fragment  2, 3, 5, 4    2, 5, 3, 4    6
   IDCODE                           0x1A7E0001    0x2A7E0001    12
   ===============================  ============  ============  =======

1. Ports
========

The block has one core clock domain (``clk``), the configuration ring
domain (``ring_clk``) and the test access port domain (``tck``). The
three clocks are asynchronous to each other in functional operation.
The ports are listed below.

.. table:: Ports

   ==================  ====  =====  ==========  =====  ===============================
   Port                Dir   Width  Clock       Side   Function
   ==================  ====  =====  ==========  =====  ===============================
   ``clk``             in    1                  south  Core clock, 850 MHz
   ``rst_n``           in    1      clk         south  Core reset, active low
   ``desc_valid``      in    1      clk         west   Descriptor valid
   ``desc_data``       in    128    clk         west   Descriptor
   ``desc_ready``      out   1      clk         west   Descriptor ready
   ``post_valid``      in    1      clk         north  Posting valid
   ``post_data``       in    128    clk         north  Posting or cancel
   ``post_ready``      out   1      clk         north  Posting ready
   ``dma_valid``       out   1      clk         east   DMA write valid
   ``dma_data``        out   128    clk         east   DMA write
   ``dma_ready``       in    1      clk         east   DMA write ready
   ``cpl_valid``       out   1      clk         east   Completion event valid
   ``cpl_data``        out   64     clk         east   Completion event
   ``cpl_ready``       in    1      clk         east   Completion event ready
   ``ring_clk``        in    1                  south  Ring clock, 200 MHz
   ``ring_rst_n``      in    1      ring_clk    south  Ring reset, active low
   ``ring_in_valid``   in    1      ring_clk    south  Ring byte valid from upstream
   ``ring_in_data``    in    8      ring_clk    south  Ring byte from upstream
   ``ring_out_valid``  out   1      ring_clk    south  Ring byte valid to downstream
   ``ring_out_data``   out   8      ring_clk    south  Ring byte to downstream
   ``tck``             in    1                  south  Test clock, 50 MHz
   ``trst_n``          in    1      tck         south  Test reset, active low
   ``tms``             in    1      tck         south  Test mode select
   ``tdi``             in    1      tck         south  Test data in
   ``tdo``             out   1      tck         south  Test data out
   ``scan_en``         in    1      clk         south  Scan shift enable
   ``scan_in``         in    16     clk         south  Scan chain inputs (chains hold clk and ring_clk flops)
   ``scan_out``        out   16     clk         south  Scan chain outputs
   ==================  ====  =====  ==========  =====  ===============================

2. Transfers
============

Each valid/ready port transfers one word on a rising ``clk`` edge at
which both valid and ready are high. A source holds its valid and data
until the transfer. Every ready output is driven by a register and is
low while the logic behind it is in reset, is being cleared, or is
fenced by a BIST run. A ready output may rise and fall while valid is
low.

``dma_valid`` and ``cpl_valid`` obey the same rule as sources. Once
raised, each stays high with its data unchanged until the transfer,
except that a core reset or a BIST start drops it and discards the
word. While a valid output is low, its data output is undefined.

3. Descriptors
==============

A descriptor comes from the packet parser and is either the first
fragment of a message or a later fragment. Bit 127 tells them apart.

3.1 First fragment
------------------

A first fragment carries the match key of the message and its own
partition. Its format is given below.

.. table:: First fragment (``desc_data[127] = 1``)

   =========  ===========  =============================================
   Bits       Field        Meaning
   =========  ===========  =============================================
   127        first        1
   126:111    context      Communicator context
   110:87     rank         Source rank
   86:63      tag          Message tag
   62:59      fragments    Fragments per partition, 1 to 15
   58:51      partition    Partition index of this fragment
   50:34      offset       Byte offset of this fragment in its partition
   33:14      payload      Payload reference for the DMA engine
   13:1       length       Payload length in bytes
   0          reserved     0
   =========  ===========  =============================================

3.2 Later fragment
------------------

A later fragment names the template that the first fragment was bound
to. It also carries the context and source rank of its message, which
are checked against the bound message. Its format is given below.

.. table:: Later fragment (``desc_data[127] = 0``)

   =========  ===========  =============================================
   Bits       Field        Meaning
   =========  ===========  =============================================
   127        first        0
   126:120    handle       Template handle, 0 to 127
   119:112    partition    Partition index
   111:95     offset       Byte offset of this fragment in its partition
   94:75      payload      Payload reference for the DMA engine
   74:62      length       Payload length in bytes
   61:46      context      Communicator context of the message
   45:22      rank         Source rank of the message
   21:0       reserved     0
   =========  ===========  =============================================

4. Postings
===========

A posting comes from the host queue. It either posts a receive or
cancels one. Its format is given below.

.. table:: Posting

   =========  ===========  =============================================
   Bits       Field        Meaning
   =========  ===========  =============================================
   127:126    opcode       ``01`` post, ``10`` cancel, others invalid
   125        any_rank     Rank wildcard: the rank field is ignored
   124        any_tag      Tag wildcard: the tag field is ignored
   123:108    context      Communicator context
   107:84     rank         Source rank
   83:60      tag          Message tag
   59:20      base         Buffer base in 64-byte lines
   19:9       size         Partition size in 64-byte lines
   8:1        count        Partition count minus one (1 to 256 partitions)
   0          reserved     0
   =========  ===========  =============================================

The base is the host's name for a posted receive. The host must not
have two live receives with one base. The bind, cancel and reject
events name the receive by it.

5. DMA writes
=============

Each accepted fragment whose checks pass produces exactly one DMA
write. The address is formed as below, in byte units, modulo
:math:`2^{48}`.

.. math::

   \mathit{address} = 64\,(\mathit{base} + \mathit{partition}\cdot\mathit{size}) + \mathit{offset}

The format of the DMA write is given below.

.. table:: DMA write

   =========  ===========  =============================================
   Bits       Field        Meaning
   =========  ===========  =============================================
   127:80     address      Byte address in host memory
   79:60      payload      Payload reference, from the descriptor
   59:47      length       Payload length, from the descriptor
   46:40      handle       Template handle
   39:32      partition    Partition index
   31         first        1 for the first fragment of a message
   30:0       reserved     0
   =========  ===========  =============================================

6. Completion events
====================

Events leave on ``cpl_data`` one at a time. Their order is fixed in
three streams, and is otherwise free.

* Events of first fragments and postings (BIND, SOURCE, UNEXPECTED,
  CANCELLED, REJECTED, and ERROR with causes 1, 3, 6 and 7 from a first
  fragment or a posting) leave in the order in which the engine took
  those requests. A first fragment and a posting accepted at the same
  edge may be taken in either order. A BIND is followed directly by its
  SOURCE, if any, and then by its PARTITION_RANGE error, if any, on
  ``cpl_data``, with no other event between them.
* Events of one template leave in order: its BIND first, then its
  PARTITIONS_READY events with rising pointers, then TEMPLATE_DONE. The
  BIND of a handle bound again leaves after the TEMPLATE_DONE that freed
  it.
* ERROR events of later fragments leave in the order of those
  fragments.

The code in bits 63:60 selects the format. The codes are listed below.

.. table:: Event codes

   ====  ================  =============================================
   Code  Event             Cause
   ====  ================  =============================================
   1     BIND              A first fragment was bound to a posted receive
   2     SOURCE            Source of a wildcard bind, right after its BIND
   3     PARTITIONS_READY  The template's pointer advanced
   4     TEMPLATE_DONE     The pointer reached the partition count
   5     UNEXPECTED        A first fragment matched no posted receive
   6     ERROR             A descriptor or posting was refused
   7     CANCELLED         Answer to every cancel
   8     REJECTED          A posting found the wildcard list full
   ====  ================  =============================================

The fields of each event are given below. Fields not listed are zero.

.. table:: Event fields

   ================  =========  ===========  ===================================
   Event             Bits       Field        Meaning
   ================  =========  ===========  ===================================
   BIND              59:53      handle       Template handle
   BIND              52:13      base         Base of the bound receive
   SOURCE            59:53      handle       Template handle
   SOURCE            52:29      rank         Source rank of the message
   SOURCE            28:5       tag          Tag of the message
   PARTITIONS_READY  59:53      handle       Template handle
   PARTITIONS_READY  52:44      first        Pointer before the advance
   PARTITIONS_READY  43:35      pointer      Pointer after the advance
   TEMPLATE_DONE     59:53      handle       Template handle, now free
   TEMPLATE_DONE     52:44      first        Pointer before the advance
   TEMPLATE_DONE     43:35      pointer      Pointer after, equal to the count
   UNEXPECTED        59:40      payload      Payload reference of the fragment
   UNEXPECTED        39:16      rank         Source rank of the message
   UNEXPECTED        15:8       partition    Partition index of the fragment
   UNEXPECTED        7:4        fragments    Fragments per partition
   ERROR             59:56      cause        See the table of causes
   ERROR             55:49      handle       Handle of a later fragment, else 0
   ERROR             48:41      partition    Partition index, else 0
   ERROR             40:21      payload      Payload reference, else 0
   CANCELLED         59         removed      1 if a receive was removed, 0 if none was found
   CANCELLED         58:19      base         Base named by the cancel
   REJECTED          58:19      base         Base of the rejected posting
   ================  =========  ===========  ===================================

The causes of an ERROR event are listed below. A later fragment that
fails several checks reports the first of them in the order 2, 5, 3, 4
(BAD_HANDLE, SOURCE_MISMATCH, PARTITION_RANGE, EXTRA_FRAGMENT).

.. table:: Error causes

   =====  ==================  ===================================================
   Cause  Name                Condition
   =====  ==================  ===================================================
   1      NO_TEMPLATE         A first fragment matched but no template was free
   2      BAD_HANDLE          A later fragment names a template that is not bound
   3      PARTITION_RANGE     The partition index is not below the partition count
   4      EXTRA_FRAGMENT      The partition's outstanding count is already zero
   5      SOURCE_MISMATCH     Context or rank differ from the bound message
   6      BAD_COUNT           A first fragment gives zero fragments per partition
   7      BAD_OPCODE          A posting's opcode is ``00`` or ``11``
   =====  ==================  ===================================================

The order matters when a handle is freed and bound again to a message
of four partitions, and a late fragment of the old message then arrives
with partition 9 and another source rank. That fragment fails both the
source check and the partition range, and reports SOURCE_MISMATCH.
Revision 1.0 tested the partition range first and reported
PARTITION_RANGE.

A descriptor or posting that produces an ERROR event changes no state
and produces no DMA write. The one exception is
PARTITION_RANGE on a first fragment, described in section 7.3.

7. Matching and binding
=======================

7.1 Bins and the wildcard list
------------------------------

A posted receive with neither wildcard is stored in one of 64 bins of
four ways, or in the wildcard list. A receive with a wildcard is always
stored in the wildcard list, which holds ``WILDCARD_ENTRIES`` receives
in order of posting. The bin of a key is computed as below, where
``seed`` is the HASH_SEED field of the CONTROL register.

.. code-block:: text

   x   = {8'h00, context} ^ rank ^ tag                  24 bits
   bin = x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ seed  6 bits

A list entry *could match* a key when its context equals the key's and
its rank and tag equal the key's or are wildcards. A specific receive
is appended to the wildcard list when some list entry could match its
own key, or when its bin has no free way. Otherwise it takes a free way
of its bin. A posting that is to be appended while the list is full is
answered with REJECTED and stored nowhere. A successful posting
produces no event.

With this rule every bin entry that could match the same message as a
list entry is older than that entry, so the order of posting is kept
for every message.

A posting produces no event unless it is rejected, and postings taken
before its REJECTED event arrives are stored, so after a rejection the
order of posting is not the host's. A host that needs its order must
therefore never post to a full list. For example, it counts the
receives of each bin and of the list by the placement rule, counts a
specific receive placed in the list against its bin as well, and frees
the counts of a receive only when its BIND event, or the CANCELLED
event that removes it, arrives, so that its counts are never below the
engine's.

7.2 Cancel
----------

A cancel names a receive by the same fields as its posting: opcode
``10``, both wildcard flags, context, rank unless ``any_rank``, tag
unless ``any_tag``, and base. Size and count are ignored. The oldest
stored receive with all these fields equal is removed. Every cancel is
answered with exactly one CANCELLED event, with ``removed`` set to 1 if
a receive was removed and 0 if none was found.

A receive that a message has already bound is no longer stored. A
cancel that follows such a bind therefore answers with ``removed`` 0,
and its CANCELLED event leaves after the BIND event of that bind.

7.3 Bind
--------

A first fragment is matched against the bin of its key and the
wildcard list at once. A bin way matches when it holds exactly the key.
A list entry matches when it could match the key. The receive bound is
the oldest match: a matching bin way if there is one, the oldest of
them, and otherwise the oldest matching list entry.

The outcomes of a first fragment are listed below.

.. table:: Outcomes of a first fragment

   ==================================  =============================================================
   Condition                           Outcome
   ==================================  =============================================================
   ``fragments`` is 0                  ERROR BAD_COUNT, nothing else
   No receive matches                  UNEXPECTED, no DMA write
   A receive matches, no free handle   ERROR NO_TEMPLATE, the receive stays posted
   A receive matches                   The receive is removed, BIND, then SOURCE for a wildcard receive,
                                       then the fragment is counted as in section 8
   ==================================  =============================================================

On a bind the lowest free handle is taken. The template holds the
receive's base, size and count, the fragments per partition, and the
context, rank and tag of the message. Its pointer starts at 0 and
every partition's outstanding count starts at ``fragments``. The first
fragment then counts against its own partition. If its partition is
not below the count, it produces ERROR PARTITION_RANGE in place of its
DMA write, and the template stays bound.

8. Fragments and completion
===========================

8.1 Counting
------------

Each later fragment is checked against its template in the order of
the error causes that section 6 gives. A fragment that
passes decrements its partition's outstanding count and produces its
DMA write. When the count reaches zero, the partition has arrived.

8.2 Pointer and events
----------------------

Each template has a pointer, the number of leading partitions that
have all arrived. When a partition arrives and its index equals the
pointer, the pointer advances to the lowest partition that has not yet
arrived, or to the count if all have. The advance produces
PARTITIONS_READY, or TEMPLATE_DONE when the pointer reaches the count.
A partition that arrives above the pointer produces no event. After
TEMPLATE_DONE the handle is free and may be bound again. A later
fragment that names it before that bind is refused with BAD_HANDLE. A
handle is freed only by its TEMPLATE_DONE, a core reset or a BIST run.

The handle is freed when the engine makes the template's TEMPLATE_DONE
event. That is at the earliest five edges after the edge that accepted
the template's last fragment, later when descriptors or arrivals ahead
of that fragment delay it, and always before TEMPLATE_DONE is
transferred. From the edge that accepted the last fragment until
TEMPLATE_DONE is transferred, the outcomes below are free.

* A first fragment that matches may take the freed handle or the
  lowest handle that was already free. When no other handle was free,
  it may also produce ERROR NO_TEMPLATE.
* A later fragment that names the handle and is accepted before any
  bind has taken it is refused with EXTRA_FRAGMENT or BAD_HANDLE.

A later fragment accepted after a bind that took the handle is checked
against the new template. A copy of a fragment, or a fragment beyond
the fragments per partition, that arrives once a message of the same
context and rank has bound its handle again passes every check when its
partition is below the new count and has not yet arrived. It is then
counted against the new template and written into the new buffer, and
the new message can be reported done without one of its own fragments.
Every fragment must therefore be delivered exactly once.

8.3 Order of the outputs
------------------------

DMA writes leave in the order of their descriptors. An event never
leaves ahead of a DMA write that the engine produced before it. In
particular, when PARTITIONS_READY or TEMPLATE_DONE leaves, the DMA
writes of every fragment of the partitions it reports have already
left, at an earlier edge. A BIND leaves after the DMA write of its
first fragment, if that fragment has one. DMA writes may leave ahead of
events produced before them.

9. Where requests meet
======================

Descriptors take effect one at a time in the order in which they are
accepted, and so do postings. A first fragment and a posting take
effect in the order of acceptance, and in either order when they are
accepted at the same edge. Each request takes effect whole, so no
request sees part of another, and every accepted request is answered
as sections 5 to 8 state. Only a core reset (section 10) and the start
of a BIST run (section 13) discard accepted requests. The cases in
which requests meet on one receive, template, queue, register or
output are listed below, with their outcomes.

9.1 Receives
------------

The outcomes where postings and first fragments meet on one bin or one
receive are listed below.

.. table:: Postings and first fragments

   ==========================================  =========================================================
   Case                                        Outcome
   ==========================================  =========================================================
   Posting and first fragment on one bin,      The order is free. Either the posting is stored first and
   accepted at the same edge                   the fragment may bind it, or the fragment is matched first
                                               and the posting is stored after it.
   Posting accepted at an earlier edge than    The fragment is matched after the posting has taken
   a first fragment                            effect, whatever the spacing.
   First fragment accepted at an earlier       The fragment is matched without the posting.
   edge than a posting
   Cancel and first fragment on one receive    The one accepted first wins. At the same edge the order is
                                               free. A cancel that loses answers CANCELLED with
                                               ``removed`` 0 (section 7.2). A fragment that loses binds
                                               the next oldest match or produces UNEXPECTED.
   Posting and a later cancel of one receive   The cancel removes the receive unless the posting was
                                               rejected or a bind took the receive first.
   Two first fragments with one key            Each is matched as its own message, at any spacing,
                                               including back to back. The second never binds the
                                               receive that the first took.
   Posting that needs a full wildcard list     REJECTED. ``post_ready`` never waits for list space, so a
                                               cancel behind it is taken.
   Receive stored in a bin under another       A first fragment or a cancel looks only in the bin of the
   HASH_SEED                                   current seed, so it does not find that receive.
   ==========================================  =========================================================

9.2 Templates and fragments
---------------------------

The outcomes where fragments meet on one template, partition or
counter bank are listed below.

.. table:: Fragments

   ==========================================  =========================================================
   Case                                        Outcome
   ==========================================  =========================================================
   Later fragment accepted after the first     The fragment is checked against that template, even when
   fragment that bound its template            it is accepted before the BIND event leaves.
   Two fragments of one partition, or of       Both are counted, at any spacing. Fragments of one bank
   partitions in one counter bank              are taken at one every two cycles (section 15).
   Partitions of one template arriving at      Every arrival is counted. Each advance of the pointer gives
   consecutive edges                           one event, with rising pointers, and no partition is
                                               reported twice.
   Last fragment of a template and a later     Section 8.2.
   request that names or takes its handle
   First fragment that matches while no        ERROR NO_TEMPLATE. The descriptor stream never waits for a
   template is free                            free template.
   Bind while the map cache holds four         No effect at the ports beyond the rate. Every arrival is
   templates, or two arrivals of a template    counted.
   that the cache does not hold
   ==========================================  =========================================================

9.3 Outputs and queues
----------------------

The outcomes where outputs meet, or wait on one another, are listed
below.

.. table:: Outputs

   ==========================================  =========================================================
   Case                                        Outcome
   ==========================================  =========================================================
   DMA write and event both valid, both        Both are transferred at that edge. The two ports are
   readies high                                independent, except that an event never leaves at or
                                               before the edge of a DMA write produced before it
                                               (section 8.3).
   ``dma_ready`` low, ``cpl_ready`` high       DMA writes wait in order, and each event waits for the DMA
                                               writes produced before it. An event produced before every
                                               waiting DMA write can still leave.
   ``cpl_ready`` low, or events made faster    Events wait in order, and none is dropped.
   than they leave
   Queues full                                 The engine stops taking descriptors and postings, and
                                               ``desc_ready`` and ``post_ready`` fall. No request or
                                               output is lost, and both readies rise again once outputs
                                               are transferred.
   Answer to a posting while events wait       The answer takes its place in the order of section 6 and
   behind DMA writes                           waits with them.
   Posting while later fragments fill the      The posting waits, with ``post_ready`` low, until four of
   queue of arrivals                           the eight entries are free. A later fragment issues while
                                               two are free, so later fragments that keep the queue
                                               fuller, such as completions that miss the map cache
                                               (section 15), hold the posting for as long as they keep
                                               coming.
   ==========================================  =========================================================

9.4 Configuration
-----------------

The outcomes where ring accesses meet the core's use of the same
register are listed below. Resets are covered in section 10.

.. table:: Configuration

   ==========================================  =========================================================
   Case                                        Outcome
   ==========================================  =========================================================
   CONTROL write while requests flow           ENABLE and HASH_SEED apply together at one ``clk`` edge,
                                               within the time of section 11.2. A request accepted near
                                               that edge sees either the old or the new value, never a
                                               mix of the two.
   ENABLE written 0 while requests are in      The readies fall. Requests already accepted are finished,
   flight                                      and their outputs leave.
   Two CONTROL writes close together           Section 11.2.
   CONTROL read while the core applies         The read returns the ring's register, which holds the
   another value                               fields last written over the ring (0x0001 after a ring
                                               reset). It may differ from the applied value until a write
                                               reaches the core.
   Register read while the register changes    Both data bytes come from the value that the register held
                                               when the frame's header was taken.
   ==========================================  =========================================================

9.5 Test access
---------------

The outcomes where test access meets functional operation are listed
below.

.. table:: Test access

   ==========================================  =========================================================
   Case                                        Outcome
   ==========================================  =========================================================
   TAP access in functional operation          Shifting IDCODE, BYPASS or BIST_STATUS, and an update of
                                               BIST_CTRL that keeps its level, have no effect outside
                                               the TAP. Raising the BIST_CTRL level starts a run
                                               (section 13).
   SCAN selected in functional operation       Not allowed. While SCAN is selected and both resets are
                                               high the engine runs on, but a reset asserted then acts at
                                               the next edge, without its synchronizer.
   BIST start with traffic                     The run is fenced from traffic (section 13).
   BIST_CTRL lowered during a run              The run is aborted (section 13).
   BIST_CTRL lowered after the run ended       Nothing happens, and the results stay readable.
   BIST request and a core or TAP reset        Section 10.
   BIST_STATUS captured during a run           Section 12.
   ==========================================  =========================================================

10. Resets
==========

Each clock domain has its own reset. ``rst_n`` and ``ring_rst_n`` are
sampled by two-flop synchronizers in their domains, so that both the
assertion and the release act on a clock edge. Each must be held low
for at least four cycles of its clock. ``trst_n`` resets the TAP
asynchronously. The effect of each reset alone, and what the other two
domains see of it, is given below.

.. table:: Reset of one domain

   ===============  ===========================================================  ===========================================================
   Reset            Effect in its own domain                                     Seen by the other domains
   ===============  ===========================================================  ===========================================================
   ``rst_n``        Discards every descriptor, posting, DMA write and event in   The ring keeps its registers, so CONTROL may read a value
                    flight. Removes every posted receive and bound template,     that the core no longer applies. STATUS takes no new value
                    and clears the pointers, the map cache and the wildcard      while ``rst_n`` is low, and a status exchange in flight
                    list. Returns the applied configuration to ENABLE 1 and      completes with the value taken before the reset. The TAP
                    HASH_SEED 0. After the release the 64 bins are cleared in    keeps its state and instruction. A BIST run is aborted, and
                    64 cycles, and the readies stay low until they are clear.    BIST_STATUS then reads 0. A BIST request that is high when
                                                                                 the reset ends starts nothing until it falls and rises
                                                                                 again. One that rises while the bins are being cleared
                                                                                 starts a run (section 13). If it rises at least five
                                                                                 ``clk`` cycles before edge 68 of the release (table below),
                                                                                 the readies stay low until that run has ended and the bins
                                                                                 have been cleared again.
   ``ring_rst_n``   Discards the frame in progress, so the next byte taken is a  The core keeps its applied configuration and runs on. The
                    frame header. Returns CONTROL to 0x0001 and SCRATCH to 0.    TAP is not affected.
                    STATUS reads 0 until its next refresh.
   ``trst_n``       Takes the controller to Test-Logic-Reset, selects IDCODE,    A BIST run in progress is aborted, so the core clears its
                    leaves test mode and sets the BIST request to 0. Reaching    bins again before the readies rise, and BIST_STATUS reads 0.
                    Test-Logic-Reset by ``tms`` does the same at the first       After a finished run nothing changes in the core, and the
                    rising ``tck`` edge in that state (section 12).              results stay readable. The ring is not affected.
   ===============  ===========================================================  ===========================================================

The port timing of the two synchronized resets is given below. Edges
are rising edges of the domain's clock. Edge 1 of the assertion is the
first edge at which the reset is low, and edge 1 of the release is the
first edge at which it is high again. A reset that changes close to an
edge may be seen one edge later.

.. table:: Port timing of the synchronized resets

   ===============  ===========================================================  ===========================================================
   Reset            Assertion                                                    Release
   ===============  ===========================================================  ===========================================================
   ``rst_n``        Transfers can still be made at edges 1 to 3. Descriptors     ``desc_ready`` and ``post_ready`` are first high at edge
                    and postings taken there are discarded, while DMA writes     68, when the bins are clear, and a transfer held through
                    and events transferred there are valid. From edge 4 the      the reset is accepted at that edge.
                    readies, ``dma_valid`` and ``cpl_valid`` are low.
   ``ring_rst_n``   Bytes taken at edges 1 and 2 are handled and forwarded as    Bytes offered at edges 1 and 2 are dropped. The first byte
                    usual. From edge 3 bytes are dropped, and                    is taken at edge 3 and must be a frame header, so the
                    ``ring_out_valid`` is low from edge 4.                       upstream node starts a new frame after the reset.
   ===============  ===========================================================  ===========================================================

At power-up ``rst_n`` and ``ring_rst_n`` must be asserted together,
and ``rst_n`` must not be released before ``ring_rst_n`` has been low
for four cycles of ``ring_clk``. Until the ring reset has acted, the
ring side of the configuration handshake is unknown, and a core
released earlier can take that unknown state for a configuration
write. The TAP must be reset as well, by ``trst_n`` or by six ``tck``
cycles with ``tms`` high, before either of them is released, because
test mode powers up unknown and selects the path of both resets. Five
rising ``tck`` edges with ``tms`` high reach Test-Logic-Reset from any
state, and the reset acts at the sixth (section 12), so six cycles are
needed when ``tck`` may stop after them. After
power-up each reset may be asserted alone, at any time, and no order
between them is required.

A configuration write in flight when either side is reset, or made
while the core is in reset, may be lost, but is never applied in part.
After a core reset the CONTROL register must be written again if a
value other than the default is wanted.

11. Configuration ring
======================

11.1 Frames
-----------

The ring carries frames of three bytes, each byte marked by
``ring_in_valid``. Bytes of one frame need not be consecutive. The
node forwards every byte one ``ring_clk`` cycle later on
``ring_out_*``. The frame format is given below.

.. table:: Ring frame

   ====  ========  =============================================
   Byte  Bits      Field
   ====  ========  =============================================
   0     7         op: 0 write, 1 read
   0     6:4       hop count
   0     3:0       register address
   1     7:0       data, low byte
   2     7:0       data, high byte
   ====  ========  =============================================

Each node forwards the header with the hop count decremented by one,
modulo 8, and acts on a frame that arrives with hop count 0. On a
write it loads the register from the data bytes and forwards them
unchanged. On a read it forwards the register's value in place of the
data bytes.

11.2 Registers
--------------

The ring registers are listed below. Addresses not listed read as 0
and ignore writes.

.. table:: Ring registers

   =======  ========  ======  =======  ==================================================
   Address  Name      Access  Reset    Fields
   =======  ========  ======  =======  ==================================================
   0x0      RING_ID   RO      0x7E01   Block identity
   0x1      CONTROL   RW      0x0001   [0] ENABLE, [13:8] HASH_SEED
   0x2      STATUS    RO      0x0000   [7:0] free templates, [12:8] wildcard entries in use,
                                       [13] core cleared or fenced
   0x3      SCRATCH   RW      0x0000   No effect on the engine
   =======  ========  ======  =======  ==================================================

A write to CONTROL is carried to the core, where it applies within 10
``ring_clk`` cycles plus 20 ``clk`` cycles of the frame's last byte. A
write that arrives while the previous one is still being carried is
sent after it, and only the latest value is kept.
While ENABLE is 0, ``desc_ready`` and ``post_ready`` are low. HASH_SEED
may be changed only while no receive is posted. After a CONTROL write
that changes HASH_SEED, no posting may be offered until the write has
applied, 10 ``ring_clk`` cycles plus 20 ``clk`` cycles after the frame's
last byte, because a posting taken before that edge may be stored under
the old seed. STATUS is refreshed from the core continually, at least
once every 20 ``ring_clk`` cycles. The value read at a frame's header
was taken from the core at most 12 ``ring_clk`` cycles earlier.

12. Test access port
====================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. ``tdo`` changes on the falling edge of ``tck``. The
TAP departs from the standard in the points below.

* The instruction register and BIST_CTRL update on the rising ``tck``
  edge that leaves Update-IR or Update-DR, not on the falling edge in
  that state.
* ``tdo`` is driven low, not left at high impedance, outside Shift-IR
  and Shift-DR.
* When Test-Logic-Reset is reached by ``tms``, IDCODE is selected, test
  mode ends and the BIST request is set to 0 at the first rising
  ``tck`` edge in that state, one edge after the state is reached.

The instructions are listed below.

.. table:: TAP instructions

   ======  ===========  ===========  ================================================
   Code    Instruction  Register     Function
   ======  ===========  ===========  ================================================
   0001    IDCODE       32 bits      Selected at reset. Captures 0x2A7E0001
   0010    SCAN         1 bit        Bypass. Test mode is held while selected
   0100    BIST_CTRL    1 bit        BIST request level: 1 runs, 0 aborts
   0101    BIST_STATUS  120 bits     Per-macro results, read only
   others  BYPASS       1 bit        Bypass
   ======  ===========  ===========  ================================================

The version field of IDCODE, bits 31:28, is 2. Revision 1.0 captured
0x1A7E0001, which differs only in that field.

BIST_CTRL captures the current request level, and an update sets it.
A rising request starts a run and a falling request aborts it. A
request held at 1 after the run ends starts nothing.

BIST_STATUS captures ten bits for each macro. Macro *i* occupies bits
``10i+9`` to ``10i``, with bit ``10i`` shifted out first. The fields and
the macro order are given below.

.. table:: BIST_STATUS fields of macro *i*

   ===========  ==========================================================
   Bits         Field
   ===========  ==========================================================
   10i          done: the last run ended and every macro finished
   10i+1        fail: a read differed from the expected word
   10i+9:10i+2  first failing address, 0 if none
   ===========  ==========================================================

.. table:: Macro order

   =====  ===============  =====  ===============
   *i*    Macro            *i*    Macro
   =====  ===============  =====  ===============
   0      ``u_bucket0``    6      ``u_arrival2``
   1      ``u_bucket1``    7      ``u_arrival3``
   2      ``u_template0``  8      ``u_counter0``
   3      ``u_template1``  9      ``u_counter1``
   4      ``u_arrival0``   10     ``u_counter2``
   5      ``u_arrival1``   11     ``u_counter3``
   =====  ===============  =====  ===============

All fields read as 0 from a start until the run ends, and after an
abort. A capture made within two ``tck`` cycles after a core reset may
return the old or the cleared value of each bit, because the results
are cleared in the ``clk`` domain.

13. Memory BIST
===============

A run applies March C- to all twelve macros at once at the ``clk``
rate, with an all-zero and an all-one background. The elements are
``(w0)``, up ``(r0, w1)``, up ``(r1, w0)``, down ``(r0, w1)``, down
``(r1, w0)`` and ``(r0)``. A run ends after about 2,600 ``clk`` cycles,
set by the 256-word macros.

A run is fenced from traffic. At its start the core is cleared as by a
core reset, before the macros are switched to the BIST, and the ready
outputs fall. Counting the ``clk`` edges after the rising ``tck`` edge
that updates the request to 1, transfers can still be made at edges 1
to 4 (to 5 when the request is seen late), and from then on the
readies, ``dma_valid`` and ``cpl_valid`` are low. They stay low until
the run ends or is aborted and the bins have been cleared again. Every
posted receive and bound template is removed. Descriptors and postings
taken before the readies fall and not yet answered are discarded, as
are DMA writes and events not yet transferred. The applied
configuration is kept across a run, and CONTROL writes made during it
are applied. The results of the last run are kept until the next start
or a core reset.

14. Scan
========

Scan is used with the SCAN instruction selected, which holds test mode.
In test mode ``rst_n`` and ``ring_rst_n`` bypass their synchronizers.
While ``scan_en`` is high, the sixteen chains shift from ``scan_in`` to
``scan_out`` on rising edges of ``clk`` and ``ring_clk``, which the
tester drives from one timing at 100 MHz. The chain description is
handed over with the netlist. In functional operation ``scan_en`` must
be low.

15. Throughput and latency
==========================

The rates below hold with the outputs ready and descriptors offered in
every cycle. They are averages over a stream. An arrival, the
completion of a partition, misses the map cache when its template is
not held there. The cache holds up to four templates, and a template
leaves it at its TEMPLATE_DONE. A bind, or an arrival that misses, adds
its template. When four are already held, it replaces the one whose
last bind or arrival is the oldest. With more than four templates
completing in turn, each arrival that misses the map cache takes two
cycles of the arrival banks, and the queue of eight arrivals absorbs
short bursts. A stream keeps the stated rate exactly when no
*W* consecutive fragments hold more than ⌈*W*/2⌉ + 4 completions that
miss, which allows at most 9 misses in a row. Beyond that bound each
miss takes two cycles. The derivation is in the Meizhou-TME
specification, section 18.2.

.. table:: Throughput

   ====================================================  ==================
   Stream                                                Cycles per item
   ====================================================  ==================
   Later fragments across banks, two or more fragments   1.0
   per partition, any number of templates
   Later fragments of one bank                           2.0
   First fragments that bind                             2.0
   ====================================================  ==================

Without contention, a fragment accepted at edge 0 gives ``dma_valid``
at edge 5 at the latest. The first event that it causes gives
``cpl_valid`` at edge 7 at the latest, and each further event of the
same fragment one edge later.
