.. ======================================================================
.. specification.rst    Plan, floorplan and clocking of tme
.. ======================================================================

===========================
Meizhou-TME specification
===========================

1. Design
=========

Meizhou-TME (``tme``) is the receive tag-match engine of one 400G port
of an HPC NIC. It offloads MPI partitioned and persistent receives. The
first fragment of a message is matched against the receives that the
host has posted and is bound to a template, which holds the receive
buffer. Every later fragment names its template, is counted against its
partition and becomes one DMA write. A pointer for each template runs
over the partitions that have arrived, so the host is told of ready
partitions strictly in order.

The block is one flat ASAP7 hard macro with twelve SRAM macros, clocked
at 850 MHz, and was planned at about 48,000 placed cells (section 17
gives the count as built). The NIC carries it twice. What is seen at its
ports and registers is given in the Meizhou-TME interface
specification, which is binding where the two documents differ. This
document gives the design behind it, the floorplan and clocking, and
the sizes and margins that follow from them.

This document describes revision 1.1 of the block, which differs from
revision 1.0 only in the error order of later fragments and the IDCODE,
with the status crossing of release 1.2.1 (section 12). Revision 1.1
was first built as an ECO on the layout of release 1.0 (section 20).
Release 1.2 builds it on a new layout, release 1.2.1 carries the status
crossing into that layout by the same ECO stage, and section 21 lists
the releases.

The data flow runs from west to east, as shown below. Every item that
produces an event passes the completion queue, so the events leave in
the order of that queue.

.. code-block:: text

     north: post_*
           |
           v
     +-----------+  write   +----------+    +---------+             +-----------+
     | posting,  |--------->| template |--->| address |------------>| DMA queue |--> dma_*
     | bind,     |          | store    |    | unit    |             +-----------+
     | buckets,  |          +----------+    +---------+                   | order
     | list      |               ^                                        v
     +-----------+               | read                             +-----------+
       ^      |                  |                                  | event     |--> cpl_*
       |      +------------------|-----------------------+          | queue     |
       |        events, installs |                       |          +-----------+
       |                         |                       v                ^
     +-----------+               |   +---------+   +------------+   +-----------+
     | ingress,  |---------------+-->| counter |-->| completion |-->| map cache,|
     | capture,  |                   | banks   |   | queue      |   | pointers  |
     | skid      |                   +---------+   +------------+   +-----------+
     +-----------+
           ^
     west: desc_*                                                               east

2. Units
========

The units are listed below in the order of the data flow. Each is one
module in its own file.

.. table:: Units

   ===============  ====================  ================================================
   Unit             Module                Function
   ===============  ====================  ================================================
   Ingress          ``tme_ingress``       Capture register, two-entry skid buffer, issue
                                          rules, credits
   Posting          ``tme_post``          Posting intake, bin insert, list insert, cancel,
                                          bin hash and the list comparators that the bind
                                          matcher shares, way comparators of a posting
   Bind matcher     ``tme_bind``          Way comparators of a bind, oldest-match choice,
                                          bin write-back, template and install of a bind,
                                          bin clear
   Template store   ``tme_template``      128 templates of 128 bits, bound flags, free
                                          list, checks of a later fragment
   Counter unit     ``tme_counter``       Four counter banks with one shared modify
                                          datapath
   Address unit     ``tme_address``       Partition offset and DMA write
   Arrival unit     ``tme_arrival``       Completion queue, map cache, four arrival banks
   Completion unit  ``tme_complete``      Pointers, find-first-zero, events, release
   Output stage     ``tme_egress``        DMA and event queues to the east ports
   Find-first-zero  ``tme_first_zero``    Lowest zero bit, for the pointers and the free
                                          list
   Ring node        ``tme_ring``          Ring frames, registers, crossings to the core
   TAP              ``tme_tap``           IEEE 1149.1 controller and data registers
   Memory BIST      ``tme_mbist``         March C- sequencers, compare, fence
   SRAM wrappers    ``tme_sram_*``        Kit macro with its BIST collar
   Clock gate       ``tme_clock_gate``    Integrated clock gate with scan enable
   Synchronizers    ``tme_sync``          Two-flop data synchronizer
   Reset            ``tme_reset_sync``    Two-flop reset synchronizer with test bypass
   ===============  ====================  ================================================

3. Pipeline
===========

Edge 0 is the clock edge at which a descriptor is accepted, and cycle N
is the cycle that ends at edge N. The work of a cycle is registered at
its closing edge. A valid output that is high in cycle N can transfer
at edge N. The cycles below hold when the descriptor issues at once,
the completion queue is empty and the outputs are ready.

3.1 Later fragment
------------------

A later fragment of partition ``p`` of template ``T`` passes the stages
below. The bit slices of ``p`` select its bank, word and bit as given in
section 4.2.

.. table:: Later fragment

   =====  ====================================================================
   Cycle  Work
   =====  ====================================================================
   1      The fragment is issued from the ingress. It reads word
          ``2T + p[7]`` of counter bank ``p[1:0]`` and word ``T`` of both
          template macros.
   2      The counter nibble is selected, decremented, tested and written
          back. The template fields are registered, and the fragment is
          checked against them and against the bound flag of ``T``. A
          fragment that fails a check writes no counter. Its result, an
          ERROR event or a completion when the count reaches zero, is
          registered.
   3      The partition offset is multiplied (8 by 11 bits). The result
          enters the completion queue, or goes straight to stage A of the
          arrival unit when the queue is empty. Stage A looks up the map
          cache, gives a missing template its slot and writes back the
          victim.
   4      The DMA address is added (base, product, byte offset) and the
          write enters the DMA queue. In stage R a miss reads word ``T`` of
          the four arrival banks, and a hit takes its slot's map with the
          bit of ``p`` set. The pointer of ``T`` is read ahead.
   5      ``dma_valid`` is high. In stage B a miss gathers the bank words
          onto its bit, and the completion unit finds the first zero and
          decides the advance. The event is registered, the map is written
          to its slot, and a finished template's handle is freed at edge 5.
   6      The event enters the event queue and passes to the output
          register, because the DMA write produced before it was
          transferred at edge 5.
   7      ``cpl_valid`` is high.
   =====  ====================================================================

A hit and a miss take the same cycles. A miss occupies the arrival banks
for two cycles, the victim write-back in stage A and the read in stage
R, which limits the rate of misses (section 5.3) but not the latency.

3.2 Bind
--------

A first fragment with key ``K`` of partition ``p`` passes the stages
below. ``H`` is the lowest free handle in cycle 1.

.. table:: Bind

   =====  ====================================================================
   Cycle  Work
   =====  ====================================================================
   1      The bin of ``K`` is read from both bucket macros, with the hash of
          the posting unit. The wildcard list is compared with ``K`` on the
          posting unit's comparators. The first matching list index and
          ``H`` are registered. Word ``2H`` of all four counter banks is
          written.
   2      The four ways are compared with ``K`` on the bind matcher's own
          way comparators, and the oldest match is chosen between them and
          the list result. The bin is written back with the bound way invalid
          and the older masks updated, or the list entry is removed. The
          template of ``H``, its bound flag and word ``2H + 1`` of all four
          counter banks are written. Up to three queue entries are
          registered: the event of the fragment (BIND, UNEXPECTED or
          ERROR), SOURCE for a wildcard receive, and the install of the map
          of ``H``.
   3      The entries enter the completion queue in that order. The
          fragment continues as in cycle 3 of section 3.1, with base, size
          and count taken from the bound receive.
   =====  ====================================================================

The counter words are written whole, with every nibble set to the
fragments per partition except the nibble of ``p``, which is one less.
A partition with one fragment is therefore complete at the bind. Its
install carries that bit, and the completion unit advances the pointer
over it as for any arrival. An install whose partition is beyond the
count carries no bit and produces the PARTITION_RANGE error in place of
the DMA write. The counter writes are harmless when nothing binds,
because only a bind sets the bound flag of ``H``.

3.3 Posting
-----------

The posting unit holds one posting behind ``post_ready`` until the
ingress grants it the bucket store. In cycle 1 the bin of its key is
read and the key is compared with the wildcard list. In cycle 2 the way
comparators compare the bin, and the posting is stored in the lowest
free way, appended at the tail of the list, or answered with REJECTED. A
new way's older mask names every other valid way. A cancel removes the
oldest equal receive, looking in the bin of a specific key first and
then in the list, and a removal clears the removed way's bit from the
other masks. The list closes up behind a removed entry. A CANCELLED,
REJECTED or ERROR event is registered in cycle 2 and enters the
completion queue in cycle 3. A posting that is stored produces no
entry.

The posting unit and the bind matcher share the bin hash and the list
comparators. They never need them in the same cycle, because the ingress
never grants a posting while a bind holds the bucket store and never
issues a bind while a posting holds it. Each has its own four way
comparators: the posting compares the ways with its registered key, the
bind with the key of its stage-1 register. Release 1.2 gave the bind
matcher its own (section 16.2): with one shared set, the key was
selected by ``posting_valid`` ahead of the compare, and that register's
fan-out and the select lay on the bind's template write, the worst setup
path at SS in runs r19 and r20.

3.4 Scheduling
--------------

The ingress issues at most one descriptor a cycle, and beside it at
most one posting. It never issues an item whose resources are still
held by an earlier one. The resources and the edges for which each item
holds them are listed below.

.. table:: Resources held

   ===============  ==================================================  =====
   Item             Resources                                           Edges
   ===============  ==================================================  =====
   Later fragment   Counter bank ``p[1:0]``                             2
   Later fragment   Template store (read)                               1
   First fragment   Bucket store and list, template store, all four     2
                    counter banks
   Posting          Bucket store and list                               2
   ===============  ==================================================  =====

A counter bank is therefore busy for two of every four cycles in a
bank-striped stream, and a fragment two cycles behind another in the
same bank reads the word already written back. The occupancy of the
banks by fragments ``F0`` to ``F5`` accepted at edges 0 to 5 is shown
below (``R`` read, ``W`` write).

.. code-block:: text

   cycle       1      2      3      4      5      6      7
   bank 0      R F0   W F0   .      .      R F4   W F4   .
   bank 1      .      R F1   W F1   .      .      R F5   W F5
   bank 2      .      .      R F2   W F2   .      .      .
   bank 3      .      .      .      R F3   W F3   .      .

A bind needs every counter bank free at issue, so it is not issued in
the cycle after a later fragment, and the next item follows a bind two
cycles later. A posting and a later fragment may issue in the same
cycle. First fragments and postings are taken in the order of
acceptance, and a first fragment accepted at the same edge as a posting
is taken first. The interface specification leaves that order free
(section 9).

One modify datapath serves the four counter banks. At most one word is
modified in a cycle, either the word read by a later fragment in its
cycle 2 or the word of a bind, which every bank takes with the nibble
of ``p`` set in its own bank. The two never meet, because a bind is not
issued in the cycle after a later fragment and a later fragment is not
issued in the cycle after a bind.

4. Memories
===========

4.1 Macros
----------

The twelve macros are the kit's fake SRAMs. Each stands in a wrapper
with a BIST collar, which muxes address, data, write and chip enable
and taps the read data for the BIST compare. The macros are listed
below.

.. table:: Macros

   ===========================  ===================  ==========  =====  ===============  =================================
   Use                          Kit macro            Words x     Count  Size (um)        Instances
                                                     bits
   ===========================  ===================  ==========  =====  ===============  =================================
   Bucket store, two ways each  ``fakeram7_64x256``  64 x 256    2      33.25 x 46.80    ``u_bucket0``, ``u_bucket1``
   Template store, two halves   ``fakeram7_128x64``  128 x 64    2      16.72 x 21.60    ``u_template0``, ``u_template1``
   Arrival maps                 ``fakeram7_128x64``  128 x 64    4      16.72 x 21.60    ``u_arrival0`` to ``u_arrival3``
   Counters                     ``fakeram_256x128``  256 x 128   4      16.72 x 84.00    ``u_counter0`` to ``u_counter3``
   ===========================  ===================  ==========  =====  ===============  =================================

The macros cover 2 x 1,556.1 + 6 x 361.2 + 4 x 1,404.5 = 10,897 um2.
Their pins are on the left edge in M4. They have no write mask, so
every partial update is a read-modify-write. Their Liberty is typical
only and gets a 10% derate, so every timing figure that includes a
macro is an estimate. The read takes 218 ps in that Liberty, which is
about 240 ps with the derate. Every macro input needs about 50 ps of
hold at every corner.

The kit's own model of ``fakeram_256x128`` ORs each write into the
word and it has no model of the other two types, so the project models
all three. Each model overwrites on a write, shows the written word on
the read data after a write, returns the stored word after a read, and
drives X on the read data in a cycle after one with ``ce_in`` low. A
plusarg plants a stuck bit for the BIST fault run.

4.2 Word formats
----------------

Bin ``b`` of the bucket store is word ``b`` of both bucket macros.
``u_bucket0`` holds way 0 in bits 127:0 and way 1 in bits 255:128, and
``u_bucket1`` holds ways 2 and 3 likewise. The format of one way is
given below.

.. table:: Bucket way (128 bits)

   =========  ===========  =====================================================
   Bits       Field        Meaning
   =========  ===========  =====================================================
   127        valid        The way holds a posted receive
   126:123    older        Bit ``i`` set when way ``i`` is valid and older
   122:107    context      Communicator context
   106:83     rank         Source rank
   82:59      tag          Message tag
   58:19      base         Buffer base in 64-byte lines
   18:8       size         Partition size in 64-byte lines
   7:0        count        Partition count minus one
   =========  ===========  =====================================================

Template ``T`` is word ``T`` of both template macros. The low half
holds what the address unit and the checks need, and the high half
holds the message. The formats are given below.

.. table:: Template low half (``u_template0``, 64 bits)

   =========  ===========  =====================================================
   Bits       Field        Meaning
   =========  ===========  =====================================================
   63         reserved     0
   62:23      base         Buffer base in 64-byte lines
   22:12      size         Partition size in 64-byte lines
   11:4       count        Partition count minus one
   3:0        fragments    Fragments per partition
   =========  ===========  =====================================================

.. table:: Template high half (``u_template1``, 64 bits)

   =========  ===========  =====================================================
   Bits       Field        Meaning
   =========  ===========  =====================================================
   63:48      context      Communicator context of the message
   47:24      rank         Source rank of the message
   23:0       tag          Tag of the message
   =========  ===========  =====================================================

The bound flag of each template is held in flops, and the free list is
the lowest zero among the 128 flags. The arrival bit and the counter of partition ``p`` of template ``T`` are
placed as given below. Four consecutive partitions therefore fall in
four different banks.

.. table:: Arrival and counter placement

   ===========  ===============  ======================  ============================
   Store        Bank             Word                    Bits
   ===========  ===============  ======================  ============================
   Arrival      ``p[1:0]``       ``T``                   bit ``p[7:2]``
   Counter      ``p[1:0]``       ``2T + p[7]``           nibble ``p[6:2]``, that is
                                                         bits ``4n+3:4n`` with
                                                         ``n = p[6:2]``
   ===========  ===============  ======================  ============================

5. Arrival maps and pointers
============================

5.1 Completion queue
--------------------

A queue of eight entries stands in front of the arrival unit. It holds,
in order, every item that produces an event: the answer to a posting,
the event of a first fragment, the SOURCE of a wildcard bind, the
install of a bind's map, and the completion or ERROR of a later
fragment. A later fragment whose count stays above zero produces no
entry. Each entry is registered at the end of its item's cycle 2 and
enters the queue in cycle 3, up to four in one cycle, with a posting's
entry ahead of a descriptor's. When the queue is empty the oldest new
entry goes straight to stage A.

Every entry passes the three stages of the arrival unit, an event entry
unchanged, and leaves as at most one event from the completion unit's
event register. Events
are therefore produced in the order of the queue. This one order meets
the three event streams of the Meizhou-TME interface specification,
section 6, and puts a BIND directly before its SOURCE and its
PARTITION_RANGE error.

5.2 Map cache
-------------

The arrival unit keeps four slots, each with a valid bit, a handle, a
256-bit map and an age for least recently used replacement. The map is
interleaved over the banks by ``p[1:0]``, so it is formed from the four
bank words by wiring alone. The stages are listed below.

.. table:: Arrival stages

   =====  ====================================================================
   Stage  Work
   =====  ====================================================================
   A      The head of the queue is compared with the four handles. An
          install, or a completion that misses, takes a slot at once: the
          first empty slot, else the least recently used. The slot takes
          the handle in this cycle, and a valid victim's map is written to
          the four banks in this cycle, each bank taking its 64 bits. A hit
          or an allocation makes the slot the most recently used.
   R      A miss reads word ``T`` of the four banks. A hit takes its slot's
          map with its own bit set, and the map that stage B writes to the
          same slot in this cycle is forwarded. An install starts from a
          zero map with its own bit, if any. The map is registered for
          stage B.
   B      A miss's bank words are ORed onto its registered bit. The map is
          passed to the completion unit and written to its slot. A finished
          template's slot is made invalid at the end of this cycle, without
          a write-back.
   =====  ====================================================================

No dirty bit is kept, and every valid victim is written back. A bind's
map must replace whatever the handle's previous use left in the banks,
and every completion sets a bit, so a valid slot never equals its bank
word in a way that the design could use.

Two hazards arise when a template's map is not yet in its slot. Two
completions of an uncached template could both gather the stale bank
word, and a completion close behind its bind could gather the word that
the handle's previous use left. Both are closed by the allocation in
stage A. The missing template owns its slot from the look-up cycle, so
the later completion hits that slot and reads its map in stage R, after
the earlier miss or install, from the forward of stage B or from the
slot. A completion of the template whose map is being written back as a
victim misses, takes a new slot and reads the bank one cycle after the
write. A slot is never a victim while it is being filled, because three
other slots must be touched before its age reaches the oldest.

5.3 Rates
---------

Stage A takes one entry a cycle. An entry that writes back a victim,
a miss or an install, waits while a miss reads the banks in stage R, so
misses run at one every two cycles once every slot is valid. Stage A
also waits while the event queue, the event register and the items in
stages R and B number eight or more.

The completion rate follows from that service. The cases are listed
below.

.. table:: Completion service

   ================================================  =============================================
   Stream                                            Service
   ================================================  =============================================
   At most four templates completing                 Every completion hits in steady state, one
                                                     entry a cycle
   Two or more fragments per partition, more than    At most one completion in two fragments, which
   four templates                                    one miss every two cycles serves
   One fragment per partition, more than four        Every fragment completes and misses, 2.0 cycles
   templates interleaved                             per fragment
   ================================================  =============================================

With two or more fragments per partition the queue absorbs short runs
of misses. Section 18.2 derives the exact bound, at most ⌈*W*/2⌉ + 4
misses in any *W* consecutive fragments, and the rate beyond it, which
is a limit of the design.

5.4 Pointers and events
-----------------------

The completion unit keeps 128 pointers of 9 bits in flops. The ninth
bit is needed because a pointer reaches 256 when every partition of a
full template has arrived. Each entry is behind its own clock gate, so
only the entry that is written is clocked and no enable mux is needed.
A pointer is written one cycle after its update, from one 9-bit store
register, so that the new pointer drives nine flops rather than every
entry. The pointer of ``T`` is read one cycle ahead, in stage R, and the
pending store and the update of the same cycle are forwarded to that
read.

In stage B the first zero of the arrived map is found by a two-level
search in groups of 16 bits. No mask below the pointer is applied. A
map starts from zero at its bind and only gains bits, and each pointer
is the first zero of its map, so every bit below the pointer is already
set. An install starts from pointer 0, whatever a freed handle left in
its entry. The advance and the done flag are decided beside the search,
not behind it. The pointer advances exactly when the arrived partition
equals the old pointer. The template is done when every partition below
the count has arrived, because no bit at or above the count is ever set.

The completion unit registers at most one event a cycle: the event word
of an event entry, the PARTITION_RANGE error of an install, or
PARTITIONS_READY or TEMPLATE_DONE with the old and new pointers after an
advance. A partition that arrives above the pointer produces no event.
At TEMPLATE_DONE the bound flag of the handle is cleared and its slot
made invalid at the edge that ends stage B, five edges after the last
fragment was accepted when the queue is empty. This is the release time
that the Meizhou-TME interface specification gives in section 8.2. The
free-template count of STATUS takes the release one cycle later.

6. Matching order
=================

The wildcard list holds ``WILDCARD_ENTRIES`` receives in flops, in order
of posting. The design is built with 8 entries, the lowest accepted
depth, for the reason given in section 17. An entry holds both wildcard
flags, context, rank, tag, base, size and count, which is 125 flops. The
entries in use are given by a count, so an entry has no valid bit. The
placement rule is given in the Meizhou-TME interface specification,
section 7.1.

The rule keeps the order of posting for every message. A specific
receive goes to its bin only when no list entry could match a message
that it matches, so any bin entry that shares a message with a list
entry was posted before that entry. The oldest match is therefore a
matching bin way when there is one, and otherwise the first matching
list entry. Within a bin, the oldest matching way is the one whose
``older`` mask names no other matching way. The list changes only in
cycle 2 of a posting or a bind, and neither shares a cycle with cycle 1
of a bind, so the list entry found in cycle 1 is still at its index in
cycle 2.

A long-lived wildcard receive does not divert later specific postings
to the list unless they share its context and could match its
messages. A posting that needs the list while it is full is answered
with REJECTED, so ``post_ready`` never waits for list space.

7. Ordering and back-pressure
=============================

DMA writes leave in the order of their descriptors. The east output
stage keeps a DMA queue and an event queue of eight entries each, each
in front of its output register. A word that finds its queue empty and
its output register free, or being transferred, passes straight to the
output register.

Each event waits for the DMA writes produced before it. An event reaches
the event queue one cycle after the completion unit made it, and it
takes as its count the DMA writes that entered the DMA queue before the
cycle in which it was made and are not yet transferred. A fragment's DMA
write enters the DMA queue in its cycle 4 and its event is made in
cycle 5 at the earliest, so the count always covers it. The count falls
with every DMA transfer, and the head of the queue is offered when its
count is zero. An event that finds the event queue empty and a count of
zero passes straight to the output register when that is free. DMA
writes may pass events produced before them.

``dma_ready`` and ``cpl_ready`` arrive late in the cycle, so each
drives only the load select of its output register and the pointers of
its queue. A new word is written at the tail of its queue even when it
passes straight to the output.

Back-pressure runs from the east ports to the ingress through credits.
The ingress holds nine DMA credits, for the eight queue entries and the
output register. Every descriptor takes one at issue and returns it
when its DMA write is transferred, or in its cycle 3 when it produces
no write. Completion queue entries are reserved from issue until the
push, three for a first fragment and one for a later fragment or a
posting. A later fragment issues only while at least two entries are
free, and a first fragment or a posting only while at least four are
free. ``dma_ready`` low uses up the DMA credits and holds the events
behind the waiting writes. ``cpl_ready`` low fills the event queue,
which stops stage A and then the ingress. Both ready outputs are registers. The capture register
and the two-entry skid buffer hold the descriptors accepted while
``desc_ready`` falls, and the posting holding register holds one
posting, with ``post_ready`` low while it waits.

8. Errors and limits
====================

The checks of a later fragment are made in cycle 2 from the template
read, the bound flags and the counter word, in the order of the
Meizhou-TME interface specification, section 6. The source is tested
before the partition range, for the reason given in section 20.1. A
fragment that fails one writes no counter and
produces its ERROR event in place of the DMA write. A first fragment
with zero fragments per partition is refused in cycle 2 and takes no
handle. A first fragment that matches nothing produces UNEXPECTED and
no DMA write. A first fragment that matches
when no handle is free produces ERROR NO_TEMPLATE, leaves the receive
posted, and never stalls the descriptor stream, because only later
descriptors could free a handle.

A later fragment that names a template after its last fragment gets
EXTRA_FRAGMENT when its cycle 2 comes before the release, because its
count is zero. After the release it gets BAD_HANDLE until a new bind of
the handle sets the bound flag in its own cycle 2. A later fragment
whose cycle 2 follows that is counted against the new template, even
when it was accepted before the old template's TEMPLATE_DONE was
transferred.

9. Clocks
=========

The three clocks are asynchronous to each other in functional
operation. They are listed below.

.. table:: Clocks

   =========  ============  ===================  ==============  =============
   Clock      Port          Period               Setup           Hold
                                                 uncertainty     uncertainty
   =========  ============  ===================  ==============  =============
   Core       ``clk``       1.176 ns (850 MHz)   35 ps           8 ps
   Ring       ``ring_clk``  5 ns (200 MHz)       150 ps (3%)     8 ps
   Test       ``tck``       20 ns (50 MHz)       600 ps (3%)     8 ps
   =========  ============  ===================  ==============  =============

The ``clk`` pin is at the south centre. Its tree reaches every core
flop, the twelve macros and the clock gates. The port budgets count from the mean clock arrival at the port
registers, so the capture and ready registers are placed at their edges
and the tree is balanced to them. The ``ring_clk`` and ``tck`` trees
are small and stay near the south edge with the ring node and the TAP.

10. Resets
==========

Each domain has its own reset, and what a reset of one domain alone
does is given in the Meizhou-TME interface specification, section 10.
Both edges of ``rst_n`` and of ``ring_rst_n`` pass a two-flop
synchronizer in their domain. Only the registered reset drives flops
and the gating of the ready outputs, so no asynchronous path reaches a
synchronous flop or a port. Core and ring flops take the reset
synchronously, because ASAP7 has no scan flop with an asynchronous
reset.

A reset must be low for at least four cycles of its domain's clock,
which is 4.7 ns for ``rst_n`` and 20 ns for ``ring_rst_n``. Two cycles
carry the level through the synchronizer, one loads the registered
reset, and one is margin for a first stage that resolves late.

Inside the core the registered reset and the BIST fence form one
clear, which empties every queue and stage, clears the bound flags,
pointers, map cache and wildcard list, and drops both readies. A core
reset also returns the applied configuration to its default and clears
the BIST results. The fence keeps the configuration.

After ``rst_n`` rises, the
synchronizer releases the core in two cycles, the 64 bins are cleared
in 64 cycles, and the ready registers rise in the next, so both readies
rise about 67 cycles after the first edge that samples ``rst_n`` high.
Counter and arrival words need no clear, because a bind writes the
counters of its handle, and its install replaces the map in the banks
when its slot is written back.

In test mode the reset synchronizers are bypassed, so that the reset
ports can be driven from the tester. The TAP uses ``trst_n``
asynchronously. Its flops have asynchronous reset and are not scanned.

11. Timing modes
================

The design is timed in four modes, listed below. Test mode is the TAP
register held by the SCAN instruction, and BIST select is the flop
``bist_sel_q`` of the BIST controller. Each is set by case analysis on
its register output where the table gives a value.

.. table:: Timing modes

   =======  ==========  ===================  =======  =========  =====  ===========
   Mode     ``clk``     ``ring_clk``         ``tck``  scan_en    Test   BIST
                                                                 mode   select
   =======  ==========  ===================  =======  =========  =====  ===========
   func     1.176 ns    5 ns                 20 ns    0          0      0
   shift    10 ns       10 ns, same edge     20 ns    timed      1      free
   capture  1.176 ns    5 ns                 20 ns    0          1      free
   bist     1.176 ns    5 ns                 20 ns    0          0      free
   =======  ==========  ===================  =======  =========  =====  ===========

BIST select is held at 0 by case analysis in func only. In shift and
capture it is a scanned flop whose output feeds the scan input of the
next flop in its chain, and a case value there would remove that link's
hold check. In bist mode it is left free so that its paths to the collar
muxes are timed.

In shift mode ``clk`` and ``ring_clk`` come from one tester timing at
100 MHz with 300 ps (3%) of setup uncertainty. The two scan links
between them, through the lockup latches, are timed as paths of one
clock, setup and hold, and the crossing bound of section 12 starts only
at the handshake registers in this mode. ``scan_en`` has no case value
in shift and is timed as an input with the 4 ns budget of every port
there, to the SE pins of the scan flops and of the clock gates. In the
other modes it is held at 0. Capture is launch-on-capture with two
``clk`` pulses at speed.

12. Clock-domain crossings
==========================

Every crossing passes a two-flop synchronizer or is held data behind
one. The crossings are listed below.

.. table:: Crossings

   ============================  =============  ==========================================
   Crossing                      Direction      Scheme
   ============================  =============  ==========================================
   Configuration                 ring to core   Four-phase handshake with held data
   Status                        core to ring   Four-phase handshake with held data
   BIST request                  TAP to core    Level, start on rise, abort on fall
   BIST done and status          core to TAP    Status stable behind the synchronized done
   Test mode                     TAP to core    Static during test
   ``rst_n``, ``ring_rst_n``     port to core   Reset synchronizer, both edges
                                 and ring
   ============================  =============  ==========================================

A sender keeps its held word from the start of an exchange until the
receiver has acknowledged the request. The core reset therefore
neither lowers the status request nor starts an exchange, and a status
exchange in flight completes with the word taken before the reset. The
ring reset holds the status acknowledge high, which ends the core's
request and clears it at power-up. The configuration request and the
core's acknowledge reset to idle, and the held configuration word is
outside the ring reset. A configuration request cut short by the ring
reset is loaded by the core within three core cycles of its first
sample, while the next word is held only for a whole write frame taken
after the release, more than five ring cycles later. Each receiver
loads its synchronized input while its own reset is asserted, so a
reset of either side never makes a false edge.

Every crossing path has a ``set_max_delay`` of one core period
(1.176 ns) with ``set_false_path -hold``. The bound keeps the held data
settled before the request reaches the receiver two core cycles later.
In shift it starts at the six handshake registers, which launch every
functional path between ``clk`` and ``ring_clk``, and elsewhere it
covers the clocks whole.

One four-phase exchange takes at most two passes through each side's
synchronizer, about 2 x (3 x 1.176 + 3 x 5) = 37 ns or 7.4 ring cycles.
This is within the 20 ring cycles in which STATUS must refresh. A
configuration write that finds the handshake idle reaches the core
within one ring cycle and three core cycles. A write made while an
exchange is in flight waits for it, and only the latest value is then
sent, so a write applies within about 7 ring cycles and 9 core cycles.
This meets the bound of the Meizhou-TME interface specification,
section 11.2.

13. Test
========

13.1 Scan
---------

Full scan uses sixteen chains, balanced within eight flops. Synthesis
maps flops to ``DFFHQNx*`` (with ``DFFHQx4`` barred). The project's odb
scripts swap them for ``SDFHx*`` after the floorplan, stitch a first
set of chains after global placement, so that placement sees the scan
wires, and stitch the chains again once the clock tree is built, before
hold repair. A ``DLLx1`` lockup latch stands wherever a chain passes
between ``clk`` and ``ring_clk`` flops. TAP flops and the first stage of
every reset synchronizer are left out, and no chain ends on a first
stage. Every chain runs from its ``scan_in`` port to its ``scan_out``
port on the south edge. The clock gates are ``ICGx*`` cells with SE
driven by ``scan_en``.

The final chains follow the clock tree. Each tree is walked from its
port, visiting the children of a net in falling order of their mean
clock arrival at FF, and the walk is cut into sixteen equal chains. The
flops of one leaf net follow each other in a nearest-neighbour path.
Nearly every link then joins two flops of one leaf, whose clock paths
differ only in the leaf wire, and a link between leaves mostly joins
sibling leaves and goes to one clocked no later. The ``ring_clk`` flops
stay one run inside the chain that passes nearest them. Chains stitched
in placement bands crossed a leaf boundary at most links, and those
links took a hold buffer each, because the derate on the unshared part
of the two clock paths exceeded their margin (runs/r18_scan_hold_diagnosis.rst).

With about 7,500 scan flops (an estimate from the units), a chain holds
about 470 flops, and one load at 100 MHz takes about 4.7 us.

13.2 TAP
--------

The TAP has a 4-bit instruction register. Its instruction map is given
in the Meizhou-TME interface specification, section 12, and is part of
the hand-off. Test mode is held while SCAN is selected.

13.3 Memory BIST
----------------

A run applies March C- to all twelve macros at once at the ``clk``
rate, with one address sequencer for each depth (64, 128 and 256 words)
and one comparator for each macro. Each element makes one access a
cycle, and the six elements make 1 + 2 + 2 + 2 + 2 + 1 = 10 accesses a
word. The run therefore takes 10 x 256 = 2,560 cycles for the counter
banks, 1,280 for the template and arrival macros and 640 for the bucket
macros, and ends with the counter banks after about 2,600 cycles with
the sequencer latency, or 3.1 us. The first failing address of each
macro is held until the next start.

13.4 BIST fence
---------------

A run is fenced from traffic. When the synchronized request rises, the
core is cleared as by a core reset, one cycle before the collars switch
to the BIST. The ready outputs fall and stay low until the run ends or
is aborted and the bins have been cleared again. The sequence is shown
below, with ``s`` the edge at which the request is seen.

.. code-block:: text

   edge         s     s+1                        e      e+64   e+65
   fence        /~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\_______________
   bist_sel     ______/~~~~~~~~~~~~~~~~~~~~~~~~~~~\_______________
   bin clear    __________________________________/~~~~~~\________
   readies      ~\___________________________________________/~~~~

The descriptors, postings, DMA writes and events in flight at ``s``
are discarded, and no output valid rises until the readies do. The
readies are low for about 2,600 + 64 = 2,670 cycles, or 3.1 us.

14. Floorplan
=============

The die is a 3:2 rectangle, wider than tall, at 54% utilization. With
about 6,700 um2 of cells (an estimate until the first placement) and
10,897 um2 of macros, the core area is (6,700 + 10,897) / 0.54 =
32,590 um2. A 3:2 rectangle of that area is sqrt(1.5 x 32,590) =
221 um wide and 147 um tall. The exact outline is derived from the first
placed cell area.

The plan is shown below. Data enter on the west and north and leave on
the east.

.. code-block:: text

   north:  post_*
   +-------------------------------------------------------------------+
   | [B0 >] bind [< B1]              [T0 >] address [< T1]             |
   |                                                                   |
   | desc     ingress     posting        completion unit,    egress    | dma_*
   | west     capture     wildcard list  pointers, map cache queues    | cpl_*
   |          register    bind control   [A0 >] [< A1] [A2 >] [< A3]   | east
   |                      BIST           [C0 >] [< C1] [C2 >] [< C3]   |
   |          ring node, TAP             [C0  ] [  C1] [C2  ] [  C3]   |
   +-------------------------------------------------------------------+
   south:  ring_*, tck, tms, tdi, tdo, trst_n, scan_*, clk, rst_n

The macros stand in facing pairs, mirrored so that their pin edges face
a shared channel of logic. The bucket pair is in the north-west with
the bind matcher between its halves, near the posting pins. The bank
cluster is in the south-east, with each arrival bank above its counter
bank and the completion unit centred above the four arrival banks,
which keeps the 256 gather wires short. The template pair is north of
the bank cluster, next to the address unit. The east output queues sit
in a strip between the cluster and the east pins. Macro placement, pins
and keep-outs are set by scripts that find objects by query.

The east column stacks a counter bank, an arrival bank and a template
macro, 84.0 + 21.6 + 21.6 = 127.2 um, which leaves about 20 um of the
147 um height for the completion unit and the halos. The macro widths
are 2 x 33.25 = 66.5 um for the bucket pair and 4 x 16.72 = 66.9 um for
the bank cluster, which leaves about 88 um of the width for the
channels, the ingress, the list and the output strip. The pins on each
side are counted below.

.. table:: Pins by side

   =====  ==================================================  ======  ===========
   Side   Ports                                               Pins    Edge (um)
   =====  ==================================================  ======  ===========
   West   ``desc_*``                                          130     147
   North  ``post_*``                                          130     221
   East   ``dma_*``, ``cpl_*``                                196     147
   South  ``clk``, ``rst_n``, ``ring_*``, TAP, ``scan_*``     60      221
   =====  ==================================================  ======  ===========

The densest edge, the east, has one pin every 0.75 um, which is about
15 tracks of the 48 nm M4 pitch.

14.1 As laid out
----------------

The first release run of 1.2, r19, laid the block out as below (``make
picture`` from r19's placed database; runs/r19_release_1_2.rst). The
routed picture is that of release 1.0 (runs r13 and r14), whose outline,
macros and pins release 1.2 keeps.

.. figure:: images/tme_placed.png
   :width: 100%

   Placed design of r19 coloured by unit, macros labelled, fillers left out.

.. figure:: images/tme_routed.png
   :width: 100%

   Routed design of release 1.0 with the three clock trees.

The outline and clocking as laid out in r19 are listed below.

.. table:: Outline and clocking as laid out (r19)

   ==============================  ============================================
   Item                            As laid out
   ==============================  ============================================
   Die                             232.092 x 157.140 um (36,471 um2)
   Core                            227.772 x 152.820 um, 1.4905:1, 2.16 um in
   Utilisation                     53.42% of the core (cells and macros)
   Macros                          as planned: bucket pair north-west, bank
                                   cluster south-east, template pair north
                                   of the cluster, all in facing pairs
   Placed cells                    55,359 (section 17)
   ``clk`` tree, SS                latency 279.0 ps, skew 61.0 ps
   Scan                            16 chains of 478 to 479 flops, 2 lockups,
                                   stitched along the tree (section 13.1)
   ==============================  ============================================

The core was sized at RTL freeze for 54% and narrowed by 30 sites in
r13 to hold 54% with 1,872 hold buffers. Release 1.2 keeps that outline
with about 1,350 fewer hold buffers, so it stands at 53.42%, under the
goal of 53.5% (``signoff/pending``).

In the placed picture the posting unit lies on the west, below and
between the bucket pair, with the bind logic around the buckets. The
arrival unit, with its map cache, fills the channels of the bank
cluster and the band above the arrival banks. The egress queues stand
on the east edge and in the north-east. The completion unit does not
sit above the arrival banks as planned, but south of the centre, west
of the cluster, with the BIST and TAP logic just north of it and the
ring node in the south-west. The centres of the units' registers in
r19 (``make gather-report``) are listed below.

.. table:: Centres of the registers of each unit (r19)

   =====================  =========  ============  =========
   Unit                   Registers  x (um)        y (um)
   =====================  =========  ============  =========
   Arrival (map cache)    1,996      136.7         88.5
   Completion             1,371      89.5          25.5
   Egress                 1,511      190.6         90.5
   Ingress                651        46.0          90.4
   Posting                1,317      43.5          105.7
   Arrival banks          4 macros   133 to 210    99.4
   Counter banks          4 macros   133 to 210    44.2
   =====================  =========  ============  =========

The plan placed the completion unit above the arrival banks to keep the
256 gather wires short. In the RTL the gather is done by the arrival
unit's stage B, whose OR of the four bank words with the registered map
lies in the map cache that the placer put over the banks. What reaches
the completion unit is one 256-bit map, which its find-first-zero
reduces to a 9-bit pointer. The completion unit's 1,152 pointer flops,
behind 128 clock gates, form most of its area and have no wire to the
banks, and the band above the banks is only about 20 um tall, with the
map cache already in it. The placer therefore put the map cache next to
the banks and the completion unit in the free space to the south-west,
and the layout is kept. The gather path, from an arrival bank through
stage B and the find-first-zero to the stored pointer
(``u_arrival3.u_macro`` to ``u_complete.store_pointer[2]``), has
+73.5 ps of setup at SS in r19 with the sign-off extraction, so the
distance costs no timing. The worst setup path of the block, +0.08 ps,
lies elsewhere (runs/r19_release_1_2.rst). The release run r21 placed
the units the same way (completion unit's registers centred at 91.8,
22.4 um): its gather path (``u_arrival3.u_macro`` to
``u_complete.store_pointer[1]``) has +60.0 ps at SS, and its worst
setup path, +30.0 ps, is the bind's way compare into ``u_template0``
(runs/r21_release_1_2.rst, ``make gather-report`` in r21's clone).

15. Power grid and IR drop
==========================

The grid has M1 and M2 rails, M5 and M6 straps over the logic and the
macros, M7 straps that are denser over the bank cluster, and wide M8
and M9 meshes. Bumps stand on one 48 um grid with VDD and VSS
alternating, so each rail has one bump per 2 x 48 x 48 = 4,608 um2.
Each bump feeds the grid over its pad footprint, which the analysis
takes as several source points on the M9 straps under the pad. Signals
use M2 to M7.

The limit is a static drop of 3% per rail at 1.25 times the heavier of
two loads, which is 3 / 1.25 = 2.4% at the load itself, or 15.1 mV of
the 0.63 V supply at the slow corner. The two loads are the BIST run,
which accesses all twelve macros every cycle, and a sustained
bank-striped fragment workload. Test activity can set the drop ahead of
mission mode, as described in LSI test design and its automation,
advanced topics, section on test techniques for low-power design,
part 2 (power problems in scan-based test). Both loads are therefore
analysed.

The macro powers are estimates. Each ``fakeram7_64x256`` and
``fakeram_256x128`` takes 2.0 mW and each ``fakeram7_128x64`` 1.0 mW
when accessed every cycle, which is 2 x 2.0 + 4 x 2.0 + 6 x 1.0 =
18 mW for the BIST run. In the workload the template macros are read
every cycle and each counter bank is busy half the time, which is
2 x 1.0 + 4 x 2.0 x 0.5 = 6 mW. The BIST run is therefore the heavier
load unless the workload's logic power exceeds that of the BIST run by
more than 12 mW. Sign-off adds every macro at full rate to the
workload's logic power, which bounds both runs.

The current per bump is derived below from that bound, with about
10 mW of logic power (an estimate until the workload run gives its
figure).

.. table:: Current per bump (estimates)

   ===============================  ==========================================  ==========
   Quantity                         Derivation                                  Value
   ===============================  ==========================================  ==========
   Load                             18 mW macros + 10 mW logic                  28 mW
   Rail current                     28 mW / 0.63 V                              44 mA
   Bumps per rail                   32,590 um2 / 4,608 um2                      7.1
   Current per bump                 44 mA / 7.1                                 6.3 mA
   Current per bump at 1.25 times   1.25 x 6.3 mA                               7.9 mA
   Bank cluster density             12 mW of macros / 7,063 um2 of macros,      1.98 times
                                    against 28 mW / 32,590 um2
   Current per bump over cluster    1.98 x 6.3 mA                               12.4 mA
   ===============================  ==========================================  ==========

At the load, 15.1 mV over 6.3 mA allows about 2.4 ohm from a pad to the
farthest cell it feeds, and over the bank cluster about 1.2 ohm. This is
why M7 is denser there and the grid is analysed with the macros' power
before placement.

16. Timing budgets
==================

Every internal path is planned at or below 90% of the period, 1,058 ps,
at placement. The planned longest paths at the slow corner are listed
below, each with the 35 ps uncertainty and about 5% OCV. They are the
plan's estimates, and those through a macro rest on its typical-only
Liberty.

.. table:: Longest internal paths (estimates)

   ============================================================  ========  ========
   Path                                                          Estimate  Margin
   ============================================================  ========  ========
   Bucket read, four-way compare, oldest choice, bin write-back  750 ps    308 ps
   and template write (bind cycle 2)
   First zero after a miss, from the four arrival bank outputs   710 ps    348 ps
   (stage B)
   Counter read, nibble select, decrement and write-back         680 ps    378 ps
   First zero after a hit (stage B)                              550 ps    508 ps
   Offset multiply, 8 by 11 bits, from registered fields         450 ps    608 ps
   ============================================================  ========  ========

The design departs from the plan on three of these paths. The hit's
map is taken from its slot in stage R and registered, so the search
after a hit starts at a register and the 550 ps, which included the
slot select, is an upper bound. No mask below the pointer is applied
before either search. The advance, done and release are decided beside
the search, and the event is registered at the completion unit, so the
event queue write starts at a register. The counter path gains the
select of the read word among the four banks, because one modify
datapath serves them all.

The port budgets are the specification's limits, given as external
delays counted from the mean clock arrival at the port registers. The
time left inside the block is the period less the external delay and
the setup uncertainty, as below.

.. table:: Time inside the block at the ports

   ==============================  ========  ========  ===========  =========
   Port                            Period    External  Uncertainty  Inside
   ==============================  ========  ========  ===========  =========
   ``desc_*`` in, ``desc_ready``   1,176 ps  765 ps    35 ps        376 ps
   ``post_*``                      1,176 ps  530 ps    35 ps        611 ps
   ``dma_*``, ``cpl_*``            1,176 ps  590 ps    35 ps        551 ps
   ``ring_*``                      5 ns      2 ns      150 ps       2.85 ns
   ``tms``, ``tdi``, ``tdo``       20 ns     8 ns      600 ps       11.4 ns
   Every port in shift             10 ns     4 ns      300 ps       5.7 ns
   ==============================  ========  ========  ===========  =========

The parser drives ``desc_*`` straight from its logic, so the 376 ps must
cover the wire from the west pins and the scan mux and setup of the
first flop. The descriptor therefore goes into a capture register at the
west edge with no logic in front of it. ``dma_ready`` and ``cpl_ready``
have 551 ps inside the block, and each drives only its output
register's load select and its queue pointers (section 7).

The macro inputs need about 50 ps of hold plus the 8 ps uncertainty at
every corner. The 1,518 macro inputs (2 x 264 + 6 x 73 + 4 x 138) get
hold buffers after the clock tree, about 7,600 of them (an estimate).

16.1 Repair margins
-------------------

Timing repair works on estimates: placement parasitics up to the clock
tree, the global router's layer estimates up to global route, and the
extraction of the routed database in the ECO. Each repair margin is the
gap measured between the estimate that a repair stage acts on and the
extracted slack that the sign-off command later reads, rounded up. The
gaps measured so far are listed below.

.. table:: Measured gaps between repair estimates and extracted slack

   ==============================  ======  ==============  ==============  ======
   Step                            Run     Estimate        Extracted       Gap
   ==============================  ======  ==============  ==============  ======
   Setup, global route to routed   r08     +0.4 ps         -38.8 ps        39 ps
   Setup, global route to routed   r09     +0.05 ps        -31.7 ps        32 ps
   Setup, global route to routed   r11     +40.1 ps        +21.35 ps       19 ps
   Hold, global route to routed    r09     --              +11.4 ps        9 ps
   Hold, global route to routed    r11     +12.0 ps        +5.45 ps        7 ps
   Setup, global route to routed   r12     +35.2 ps        +2.93 ps        32 ps
   Hold, global route to routed    r12     +12.0 ps        +6.25 ps        6 ps
   Setup, ECO, every wire again    r12     +32.9 ps        -11.45 ps       44 ps
   Setup, ECO repair to sign-off   r09     +22.1 ps        -1.98 ps        24 ps
   Hold, ECO repair to sign-off    r09     +13.1 ps        +11.3 ps        2 ps
   Slew, ECO repair to sign-off    r09     0.32 ns limit   0.3595 ns       12%
   Slew, global route to routed    r12     0.2318 ns       0.3270 ns       1.41x
   Setup, global route to routed   r13     +40.1 ps        +15.9 ps        24 ps
   Hold, global route to routed    r13     +12.0 ps        +3.3 ps         9 ps
   Setup, global route to routed   r19     +38.8 ps        +0.08 ps        39 ps
   Hold, input, global route       r19     +17.0 ps        +1.9 ps         15 ps
   to routed
   Setup, global route to routed   r20     +39.3 ps        -6.7 ps         46 ps
   ==============================  ======  ==============  ==============  ======

The r09 hold gap was read from that run's logs, which were not kept,
so its estimate is not listed. The repairs after the clock tree and
after global route take a setup margin of 50 ps, the largest gap (46 ps
in r20) rounded up, so that detailed routing starts at positive slack
(flow/cts.mk). Up to r20 the margin was 40 ps, from the 39 ps of r08;
r20 lost 46 ps and missed setup at SS by 6.7 ps. The floorplan's sizing
keeps 40 ps (flow/config.mk), so the placement does not depend on it. Its hold margin is 12 ps,
the 9 ps gap with 3 ps for the spread between runs, on top of the 8 ps
hold uncertainty of the constraints. r11, the first run with these
margins, routed at +21.35 ps of setup and +5.45 ps of hold.
A hold margin of 16 ps, which would keep the 9 ps gap and the spread
above the +3.3 ps that release 1.2 must hold, was tried on the chains
stitched along the tree. Hold repair then placed 1,107 buffers, over
the release's goal of 800, because about 500 links inside a leaf lie
between 12 and 16 ps by the estimate (runs/r18_scan_hold_diagnosis.rst).
The margin therefore stays at 12 ps.

Input paths need more. The delay of an input refers to the register at
the mean clock arrival, with which the capture register shares only
the root of the tree, so the input path gets no reconvergence credit.
In r19 the input ``desc_valid`` went from +17.0 ps after global route
to +1.9 ps at FF after extraction, a gap of 15 ps, and missed the
release's hold goal of +3.3 ps. The flow's SDC therefore sets every
input's minimum delay 10 ps below that of sign-off (``input_hold_min``
in constraints/tme_common.tcl), so that repair leaves an input path
12 + 10 ps, which covers the 15 ps gap, the goal and the spread. The
sign-off modes keep their own minimum delays.

The slew limit is 0.32 ns. In r12 the repair after global route left
two pins over it by its own estimate, the scan-out buffers of chains 13
and 14, which drove up to 250 um of wire from the last flop of the
chain to the port. The repair found three such pins, inserted two
buffers, and the report after global route still listed both (the
cause inside repair_design was not traced). Those buffers now stand at
their ports, so that the long wire is an inner net. The other 47 pins that r12 read over the limit after
extraction had passed the estimate, by up to 1.41 times (pin
``_93758_/A2``: 0.2318 ns estimated, 0.3270 ns extracted, in the
scan-enable tree of the completion unit and its neighbours). The slew
margin of every repair_design (SLEW_MARGIN) is therefore 30%, as
1 - 1/1.41 = 29%; at global route it is a target of 0.224 ns, which
800 pins of r12 exceeded by the estimate. In r13, the first run with
this margin, the repairs of placement and global route inserted 215
buffers for slew (15 in r12), and sign-off read no pin over the limit
in any mode or corner.

The ECO's margins are 30 ps for setup and 5 ps for hold, and 25% for
slew and capacitance, twice the 12% by which a pin behind an ECO buffer
ended above the limit (r09). The ECO routes its changed nets after
repair and does not repair again, so its margins must cover that
route's wires. A route of every wire moved setup by 44 ps in r12, more
than any margin the repair reached, so the ECO keeps the unchanged
wires. Its route of the 204 changed nets on r12's database ran two
passes over the whole block in 28 minutes (2,516, then 927
violations) and stopped on a pin without access point on a net that
the repair had not touched (DRT-1231, ``u_ingress.s1_desc[107]/D``).
The flow can add each such net and route again (flow/eco_route.tcl),
but each attempt costs as much again, so the sign-off route is the
flow's own, and the global route's margins must carry it
(TME_ECO = 0 in flow/flow.mk). The ECO of revision 1.1 routes its
changed nets with every other net held as fixed metal (section 20.5).

16.2 Way comparators of the bind
--------------------------------

The worst setup path at SS of runs r19 (+0.08 ps) and r20 (-6.7 ps)
ran from ``u_post.posting_valid`` to the write data of ``u_template0``.
``posting_valid`` selected the key of one shared set of way comparators
(the posting's or the bind's), so the select sat ahead of the compare on
the bind's path as well: the register drove 72 select inputs through
one buffer, whose far loads took 116 ps (estimate) to 141 ps (extracted)
to switch, then the select gate, the XOR compare and its AND tree, the
oldest-way choice, its 67-load select, and 110 um of wire to the macro
through an ``INVx1``. Read on r20's database, the data part of that
path was 1,037 ps by the global route's estimate and 1,104 ps after
extraction; the two long nets, the 72-load select and the crossing to
the macro, took most of the difference.

A posting and a bind never use the way comparators in the same cycle,
and the bind is the only one that writes a template, so the select bought
area and nothing else. From release 1.2 each side has its own four
comparators (section 3.3): the posting's compare its registered key,
the bind's the key of ``s1_desc``. The function is unchanged, the locked
bench gave the same figures before and after, and the posting's
``posting_valid`` now drives only the posting's own logic and the bucket
port's select.

17. Cell budget
===============

The requirements planned about 48,000 placed cells, with
``WILDCARD_ENTRIES`` between 8 and 24 as the sizing parameter. The list
is at 8 entries, its lowest accepted depth, and the block is larger than
planned. The flow's flat synthesis of the frozen RTL (commit
``c2c68e2``) gave 54,097 logic cells and the twelve macros, the count
that sign-off recorded for run r09, and the RTL of release 1.0 gives
54,241 and the twelve macros (r12). The planned size is therefore corrected to
about 54,300 synthesized and about 56,500 placed cells (r12). The locked cell figure of 96,000 and the sign-off bar of 144,000
synthesized cells cover both. No function was removed or added to move
the count.

17.1 Cells by unit
------------------

``make cells-by-unit`` synthesizes the RTL a second time with the flow's
settings, except that every module keeps its boundary, and counts the
cells and flops of each unit of section 2. Each clock gate,
synchronizer and find-first-zero is counted in the unit that contains
it, the twelve SRAM wrappers are counted with their macros, and the top
level holds the two reset synchronizers. The target
writes the generated table ``doc/cells_by_unit.txt``, whose figures are
listed below with the flat synthesis for comparison.

.. table:: Cells and flops by unit (hierarchical synthesis, eight list entries)

   =================  ======  =====  ==============================================
   Unit               Cells   Flops  Main state
   =================  ======  =====  ==============================================
   Ingress            2,844   660    Capture register, skid buffer, stage
                                     registers
   Posting            11,870  1,317  Wildcard list of 8 entries, held posting
   Bind matcher       4,405   232    Stage registers of a bind
   Template store     1,686   188    128 bound flags, free list
   Counter unit       3,602   64     One shared modify datapath
   Arrival unit       15,665  1,998  Completion queue of 8 entries, four
                                     256-bit map slots
   Completion unit    6,037   1,243  128 pointers of 9 bits
   Address unit       1,562   126    Offset multiply and address add
   Output stage       9,785   1,790  DMA queue of 8 x 128 bits, event queue
                                     of 8 x 64 bits
   Ring node          602     121    Ring registers and handshakes
   TAP                1,008   183    TAP controller and data registers
   Memory BIST        1,044   194    Address sequencers, per-macro status
   SRAM wrappers      3,444   12     BIST collars and the twelve macros
   Top level          29      4      Reset synchronizers
   Total              63,583  8,132
   Flat synthesis     54,109  7,841  The netlist that the flow places
   =================  ======  =====  ==============================================

The hierarchical total is 9,474 cells above the flat one. Kept
boundaries stop the optimizer from merging inverters and constants
across units and from removing logic whose result no other unit uses.
Inverters make up 3,067 of the difference, and 291 flops are removed
only in the flat netlist. The unit figures are therefore upper bounds,
and they locate the cells by their shares. Both totals include the
twelve macros.

17.2 Difference from the plan
-----------------------------

The plan gave a total and a cost of about 450 cells for each wildcard
entry, but no figure for each unit. The synthesized netlist alone is
6,097 cells above the planned placed size, and the growth after
synthesis (section 17.3) adds the rest. The difference lies in the
following places.

* The posting unit is the one unit with a planned cost. Each list entry
  holds 125 bits and takes part in the posting, cancel and bind compares
  and in the compaction of the list. It costs about 1,080 synthesized
  cells (r01), and a flat synthesis of the frozen RTL at 16 entries
  gives 62,590 cells, about 1,060 an entry. The eight entries therefore
  take about 5,000 cells more than planned, most of the excess at
  synthesis.
* Four units are mainly flop arrays whose depth and width the function
  fixes: the arrival unit (completion queue and map slots), the output
  stage (DMA and event queues), the posting unit (wildcard list) and the
  completion unit (pointers). Together they hold 6,348 of the 8,132
  flops and 43,357 of the 63,583 cells in the table above.
* The plan allowed for hold buffers on about 1,500 macro inputs. With
  the 20 ps hold margin of r09, hold repair after the clock tree
  inserted 5,706 buffers (section 17.3), and 5,228 of the 5,775 pins
  that they drive are scan inputs. With the 12 ps margin derived in
  section 16.1 it inserts 1,840 in r12, 1,569 of them on scan paths,
  and global route adds 95.

17.3 Growth after synthesis
---------------------------

The stages up to the clock tree were run again for this section at
commit ``4fbdcf4`` (``make cts``, four threads), whose RTL and flow
settings are those of r09, because r09 recorded only the synthesized and
the final count. The count after each stage is listed below for that
run and for the release run r12, without the 5,734 tap cells and with
the twelve macros.

.. table:: Cells by stage

   ==========================================  ==============  ========
   Stage                                       ``4fbdcf4``,    r12
                                               r09 final
   ==========================================  ==============  ========
   Synthesis, flat                             54,109          54,253
   Floorplan, tie cells and scan swap of       54,177          54,309
   7,651 flops one for one
   Global placement and repair, synthesis      52,658          52,537
   buffers removed, port buffers, lockup
   latches, buffering of long nets
   Clock trees, then hold repair               60,189          56,211
   Hold buffers of the tree's repair           5,706           1,840
   Global route and its repair                 --              56,325
   Routing (r09 with ECO), final               60,283          56,325
   ==========================================  ==============  ========

The clock trees add about 1,800 buffers and dummy loads in both runs.
The difference lies in the hold repair, whose margin fell from 20 to
12 ps (section 16.1). An earlier placement of the r09 RTL with older
settings (r04) gave 53,204 cells. r12's final count of 56,325 cells is 8,325 above
the plan. In r13 the 30% slew margin (section 16.1) added 215 buffers
in the repairs of placement and global route, and hold repair inserted
1,768 after the tree and 104 at global route; the sign-off command
counts 56,470 placed cells there, against 56,313 in r12.

18. Throughput and latency
==========================

The rates and latencies of the Meizhou-TME interface specification,
section 15, follow from the pipeline. A later fragment holds its counter
bank for two edges, which gives 1.0 cycle per fragment across banks and
2.0 within one bank. A bind holds the bucket store, the template store
and every counter bank for two edges, which gives 2.0 cycles per bind.
Completions keep the fragment rate at 1.0 within the bound of section
18.2.

18.1 Measured figures
---------------------

The testbench measures these figures in RTL simulation. They are listed
below with the bench run that prints each, as the sign-off bench of run
r09 recorded them.

.. table:: Measured rates and latencies (RTL simulation, r09)

   =======================================  ============  ========  ========
   Figure                                   Run           Measured  Target
   =======================================  ============  ========  ========
   ``cycles_per_fragment``                  workload      1.000     1.0
   ``cycles_per_fragment_eight_templates``  workload      1.000     1.0
   ``cycles_per_fragment_long_bursts``      workload      1.318     none
   ``cycles_per_fragment_one_bank``         one_bank      1.992     2.0
   ``cycles_per_bind``                      binds         1.968     2.0
   ``dma_latency_cycles``                   latency       5         5
   ``completion_latency_cycles``            latency       7         7
   =======================================  ============  ========  ========

The workload run gives three streams of two fragments per partition,
striped over the banks. Four templates completing in turn always hit
the map cache. Eight templates interleaved give runs of eight misses
between eight fragments that complete nothing, which meets the bound of
section 18.2 with no margin. The long-burst stream offers one fragment
for each of four partitions of eight templates and then the closing
fragment of each, so runs of up to 32 misses come together, beyond the
bound. Sign-off holds the first two figures of the workload run to 1.0,
and the long-burst figure has no target.

The latency run takes the largest of several cases: a bind, a fragment
that completes nothing, a completion that hits, one whose map was
evicted, one above the pointer and a bind of a one-fragment partition.
Every case gives ``dma_valid`` by edge 5 and every event gives
``cpl_valid`` by edge 7, as the cycles of sections 3.1 and 3.2 show.

18.2 Completions that miss the map cache
----------------------------------------

With more than four templates completing in turn, completions miss the
map cache, and the rate depends on the figures below, read from the
RTL.

.. table:: Figures that set the miss rate

   ================================================  ========================
   Figure                                            Value
   ================================================  ========================
   Completion queue                                  8 entries
   Entries reserved by a later fragment in cycles    1 each
   2 and 3
   Room that a later fragment needs to issue         2 entries
   Cycle in which its entry enters the queue         3
   Arrival bank accesses a cycle                     1, read or write
   Bank cycles of a miss with a valid victim         2 (write-back, read)
   ================================================  ========================

A miss with a valid victim writes the victim back in stage A and reads
the banks in stage R. Because each bank is a single-port macro, stage A
does not take such a miss in the cycle after it took a miss, so misses
leave the queue at one every two cycles. Every miss has a valid victim once the
four slots are filled. A completion that hits takes one cycle of stage
A and no bank cycle.

In a stream of one fragment a cycle, cycles 2 and 3 always hold a
fragment, which reserves two of the eight entries. A later fragment
needs room for two more, so it issues only while the queue holds at
most four entries. Consider any *W* consecutive fragments, *M* of which
complete and miss. Their entries arrive in *W* cycles, during which
stage A takes at most ⌈*W*/2⌉ misses, so the queue holds at least
*M* - ⌈*W*/2⌉ of them when the last one has arrived, three cycles after
its fragment issued. If that exceeds four, the next fragment is held.
While the queue is not empty, stage A takes a miss at least every two
cycles, so the converse holds as well. One fragment per cycle therefore
holds exactly when no *W* consecutive fragments include more than
⌈*W*/2⌉ + 4 completions that miss. For a
single run of misses this means at most 9 in a row, since 10 > 5 + 4.
A completion that hits needs no more than a miss, so a stream that meets
the bound with every completion counted as a miss also keeps the rate.
The bound applies to later fragments with the outputs ready. A bind
reserves three entries and a posting one, and the first four misses
into empty slots write nothing back.

Beyond the bound the ingress waits for stage A, which takes one miss
every two cycles. A stream in which a share *f* above one half of the
fragments complete and miss then runs at 2 *f* cycles per fragment, and
at 2.0 when every fragment does, as with one fragment per partition
over more than four templates. An isolated run of *N* misses costs
about *N* - 10 cycles more than *N* fragments, about 22 cycles for each
run of 32 in the long-burst stream, which the bench measures as 1.318
cycles per fragment over its 504 fragments.

19. Verification
================

19.1 Reference model and testbench
----------------------------------

The self-checking top-level testbench (``tb/tme_tb.sv``) and its
SystemVerilog reference model (``tb/tme_ref.sv``) are written from this
specification and the interface specification. The bench compares every output with the model and accepts
either outcome wherever the interface specification leaves one free. It
has the twelve runs below, which ``design.json`` lists. The runs that
measure a target print a FIGURE line.

.. table:: Testbench runs

   ==============  ==============================================================
   Run             Content
   ==============  ==============================================================
   workload        Bank-striped, two fragments per partition, outputs ready,
                   four templates, then eight interleaved, then long bursts of
                   misses. Gives the activity for power
   one_bank        Repeated fragments of one partition in one bank
   binds           Back-to-back binds, with two first fragments of one key
   latency         Single items without contention
   matching        Wildcard order with long-lived wildcards, full bins, a full
                   list, cancels, cancel against bind
   templates       Out-of-order partitions, one-fragment partitions, more
                   templates than slots, the two model cases of the map cache,
                   re-bind of a freed handle, handle exhaustion
   backpressure    ``dma_ready`` held low with ``cpl_ready`` high, random ready
                   patterns, events behind DMA writes
   errors          Every error cause, an extra fragment of a finishing
                   template, and a late fragment on a rebound handle that
                   fails two checks (section 20.2)
   resets          Each reset alone in mid-traffic and mid-handshake, an
                   access in the first cycle after it ends
   ring_tap        Ring frames and registers, IDCODE and BYPASS
   bist            All twelve macros with traffic fenced, a fragment held by
                   ``dma_ready`` low at the start, an abort, a planted fault
                   (``u_arrival2``)
   bist_fault      A planted stuck bit (``u_counter2``), per-macro fail and
                   first failing address, found again by a second run
   ==============  ==============================================================

On 2026-12-22, at commit ``684db17``, ``signoff run signoff/tme.toml
--only lock,design,bench`` passed the lock, design and bench checks,
with all twelve runs passing on the RTL. No other sign-off check was run
then. The sign-off bench of run r09 gave the same figures, which section
18 lists.

19.2 Models
-----------

Two small Murphi models check the matching and completion rules.
``model/messages.m`` checks the posting, cancel, wildcard and bind
ordering rules, with a message that a state does not expect treated as
an error. ``model/pipeline.m`` checks the fragment pipeline cycle by
cycle, with the counter banks, template store, bucket bin, map cache,
completion queue and pointers. Both check ownership, data, order and
deadlock at the smallest size at which requests collide. ``make model``
runs them outside CI. Their sizes, what each leaves out, their results
and their counterexamples are given in the Meizhou-TME protocol models,
sections 1 to 4. The message model found no fault in the matching
rules. It checks a later fragment in the error order of revision 1.0
(section 20.1).

The pipeline model found two hazards of the map cache, two completions
of an evicted template and a completion close behind its bind on a
reused handle (section 5.2). Both are testbench cases of the templates
run. The model closes them by holding the head of the completion queue
while its template's map is being filled or written back. The design
closes them instead by giving the slot to the missing template in the
look-up cycle and forwarding from stage B, which serves the later
completion after the earlier map in the same order. The model does not
describe that forward. A third case, an extra fragment of a finishing
template, is a case of the errors run.

The rules fixed while the models were written are stated in this
document where they belong. They are listed below.

.. table:: Rules fixed with the models

   ==================================================================  ==============
   Rule                                                                Section
   ==================================================================  ==============
   A bind's map is installed through the arrival stages, because it    3.2, 5.2
   may need a victim written back
   A missing template takes a free slot before the least recently      5.2
   used one, a slot being filled is never a victim, and a hit or an
   allocation makes the slot the most recently used
   Every valid victim is written back, and no dirty bit is kept        5.2
   Completion queue entries are reserved from issue until the push     7
   The handle is the lowest free one at issue, the bound flags are     3.2, 5.4, 8
   flops set in cycle 2 of the bind and cleared at TEMPLATE_DONE, and
   a later fragment tests them in its cycle 2
   A later fragment after the last one of its template gets            8
   EXTRA_FRAGMENT or BAD_HANDLE, depending on timing, until a new
   bind takes the handle
   A bind is not issued in the cycle after a later fragment, and a     3.4
   posting and a later fragment may issue in the same cycle
   A posting takes the lowest free way, and its older mask names       3.3
   every other valid way. The list is appended at the tail and closes
   up on a removal
   A cancel looks in the bin of a specific key and then in the list,   3.3
   oldest first
   SOURCE follows BIND only when the bound receive has a wildcard      3.2
   ==================================================================  ==============

19.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in
``signoff/tme.toml``, which includes the locked ``signoff/tme.limits.toml``
and names the modes ``func``, ``shift``, ``capture`` and ``bist``. It
checks the testbench on RTL and netlists, coverage and mutants,
equivalence, crossings, timing in every mode at the slow and fast
corners with 5% OCV, port budgets, placement, routing, the grid and the
static IR drop, DRC and LVS. The scripts of the project add the scan
shift simulation through all sixteen chains on the final netlist, a
four-state Icarus run in which no control output is unknown after
reset, the SLVT share, and the floorplan and scan targets in CI. An
early IR run of the grid with the macro power is made before
placement. Every run that decides something is recorded in ``runs/``.

20. ECO stage
=============

The ECO stage carries a change of the RTL into a finished layout
without moving any of its cells, so the outline, pins, clock trees and
placement of the layout stay as they are. Release 1.1 built revision
1.1 in this way on the signed-off final database of release 1.0. Release 1.2
built revision 1.1 from the sources of the checkout on a new layout.
Release 1.2.1 carries the status crossing of section 12 in this way
into the layout of release 1.2's RTL (sections 20.1 and 20.2).

20.1 Changes
------------

Revision 1.1 changed two behaviours of revision 1.0, the error order of
later fragments and the IDCODE, and nothing at the ports, the ring
registers, the clocks, resets, macros or scan chains. The two changes
are listed below with the RTL that holds them.

.. table:: Changes in revision 1.1

   ===========  ======================================  ============  ============
   Change       RTL                                     Revision 1.0  Revision 1.1
   ===========  ======================================  ============  ============
   Cause order  ``check_cause`` in ``tme_template.sv``  2, 3, 5, 4    2, 5, 3, 4
   IDCODE       ``IDCODE`` in ``tme_tap.sv``            0x1A7E0001    0x2A7E0001
   ===========  ======================================  ============  ============

The checks of cycle 2 (section 3.1) are the same in both revisions, and
only their priority differs. Revision 1.1 tests the source of a later
fragment before its partition range. The two orders differ when a
handle is freed and bound again and a late fragment of the old message
arrives. With the handle bound to a message of four partitions, a
fragment of the old message with partition 9 and another source rank
reports PARTITION_RANGE in revision 1.0, which blames the sender of
the new message. A fragment of another message says nothing about the
new template's partition count, so revision 1.1 reports
SOURCE_MISMATCH. A fragment that fails any check still writes no
counter, changes no state and produces no DMA write (section 8).

The version field of IDCODE, bits 31:28, went from 1 to 2. The
protocol models of section 19.2 were not changed.

Release 1.2.1 changes the status handshake of ``tme_ring.sv`` (section
12) and nothing else: the core reset no longer ends a status request,
and the ring reset holds the acknowledge high. Synthesis keeps the
reset as logic ahead of the D input, so two registers change their
next-state function, listed below; ``status_start`` is unchanged.

.. table:: Registers changed in release 1.2.1

   ==========================  ================================  ==============================
   Register                    Release 1.2                       Release 1.2.1
   ==========================  ================================  ==============================
   ``u_ring.status_req_q``     ``~rst & ~status_ack_sync``       ``~status_ack_sync &
                                                                 (status_req_q | ~rst)``
   ``u_ring.status_ack_q``     ``~ring_rst & status_req_sync``   ``ring_rst | status_req_sync``
   ==========================  ================================  ==============================

A flat synthesis maps the whole block anew for any change of the RTL.
That of release 1.2.1's RTL gives 54,118 cells and 17,224.15 um2
against 54,483 and 17,253.61 um2 for release 1.2's (the flow's
synthesis reports), with the difference spread over many cell types,
and a layout of it from the floorplan on missed the utilisation goal of
section 14 (53.41%, run r23). The ECO keeps release 1.2's netlist and
adds only the cones of the two registers.

20.2 Sources
------------

The checkout holds release 1.2.1's RTL. ``eco/ring_status.patch``
holds the change from release 1.2 (commit ``06d682c``). While eco/
holds patches, the flow (``flow/flow.mk``) copies ``rtl/`` to
``build/flow/base_src``, applies every patch there in reverse and lays
out the copy, the base. Synthesis follows the copy's checksum, not its
date. The base is release 1.2's RTL: its synthesis gives the
17,253.61 um2 of release 1.2, and apart from the ``src`` attributes its
netlist equals that of a synthesis of ``06d682c``'s ``rtl/`` (compared
in run r24). The base is laid out with the flow and constraints of
release 1.2.1, so its hold repair sees the bound on ``scan_en`` of
section 11, and after the detailed route the drivers of nets within 3%
of the slew limit take the SLVT flavour of their size (stage
``5_4_swap``, ``flow/slew_swap.tcl``). The ECO
stage (``flow/eco_patch.mk``) then synthesizes the checkout's RTL with
the same settings and carries the change into the base's final
database as the flow variant ``eco2``, which ``make signoff``, the own
checks and ``make handoff`` read.

In release 1.1 the arrangement was the reverse. The checkout's RTL, testbench and flow scripts stayed at
revision 1.0, so that ``make`` rebuilt and signed off revision 1.0 as
well. Revision 1.1 was held as four patches in ``eco/``. ``make
eco-source`` applied them to a copy of ``rtl/``, ``tb/``, ``doc/``,
``handoff/`` and ``tests/`` under ``build/eco/src``, and wrote
``build/eco/design.json``, which names the copy's files. The patches are
listed below. In release 1.2 they are applied to ``rtl/``, ``tb/``,
``tests/cases/`` and ``handoff/tme_tap.txt`` of the checkout, which
therefore hold revision 1.1.

.. table:: Patches of revision 1.1

   ===================  ==============================================================
   Patch                Content
   ===================  ==============================================================
   ``eco/rtl.patch``    Check order in ``tme_template.sv``, IDCODE in ``tme_tap.sv``
   ``eco/bench.patch``  Check order of the reference model, expected IDCODE of the
                        testbench, and a directed case in the errors run
   ``eco/doc.patch``    IDCODE in the TAP map, ``handoff/tme_tap.txt``
   ``eco/tests.patch``  Expected IDCODE of the four-state and unit tests in
                        ``tests/cases``
   ===================  ==============================================================

The directed case completes a message of twelve partitions and binds
its freed handle to a message of four partitions from another rank. It
then offers a fragment of the old message with partition 9, which fails
both checks, and requires one ERROR event with SOURCE_MISMATCH and no
DMA write. IDCODE is read next, and the new template must then complete
with seven DMA writes and its TEMPLATE_DONE. The case is part of the
errors run. In release 1.1 ``make eco-bench`` ran the lock, design and
bench checks on the patched copy, and ``make eco-bench-on-1.0`` ran the
patched testbench on the RTL of revision 1.0. It required exactly the
errors, resets and ring_tap runs to fail, the first on the directed
case and the other two on the IDCODE value.

20.3 Changed registers and their cones
--------------------------------------

For revision 1.1, ``make eco-synth`` synthesized the patched copy with
the settings of revision 1.0. ``flow/eco_cones.py`` then compared the
two synthesized netlists at every input of a register, a macro and an
output port, 27,181 in all. Registers are paired by name, without the
cell suffix that synthesis appends. The function of each net is found by a
bit-parallel simulation of 24,576 patterns of the register outputs,
macro outputs and input ports, in three families of 8,192. In the
first, every bit is drawn alone. In the second, every bit of a bus
takes the value of one of four pool words, the bus choosing its word
anew in each pattern, so that whole buses are often equal whatever
their bit offsets and the compares of wide fields are seen true. In the
third, those values have one bit in eight flipped. An input whose
values differ between the netlists has changed.

A structural comparison was tried first and failed. The flat
technology mapping restructures unchanged logic, so 6,106 of the 27,181
inputs differed in structure while only 4 differed in function. The
four changed registers are listed below.

.. table:: Registers changed in revision 1.1

   =============================  ==========================================================
   Register                       Content
   =============================  ==========================================================
   ``u_counter.entry[57]``        Bit 1 of the error cause in the completion queue entry of
                                  a later fragment
   ``u_counter.entry[58]``        Bit 2 of the same cause
   ``u_tap.idcode_shift_q[28]``   Bit 28 of the IDCODE register, loaded in Capture-DR
   ``u_tap.idcode_shift_q[29]``   Bit 29 of the IDCODE register
   =============================  ==========================================================

The fan-in cone of each changed register is taken from the 1.1 netlist
down to the first net whose function the 1.0 netlist already has, with
a driver that is still in the 1.0 final database. That driver is
reused, so the new logic starts from nets that the layout already
holds. Gates of the old cones that are then left without loads are
removed (section 20.4).

A reused net takes a new load, and a net on a worst path slows with
it: in run r16 the search reused the output of ``_57486_`` on the worst
setup path of revision 1.0, whose slack at SS fell from +15.9 ps to
+12.0 ps. ``flow/eco_slack.tcl`` writes the setup slack of every driver
pin of the 1.0 final database over the flow's corners, with the flow's
extracted parasitics (worst +15.90 ps, the sign-off figure), and the
cone report gives each reused net's slack; of several nets with one
function the search takes the one with most slack. With a margin
(``ECO_SLACK_MARGIN``), no net whose driver lies within it of the worst
slack is reused. In run r17 a margin of 10 ps was tried, with the SRAM
outputs excepted, since the memories' Liberty views give their read
delay as 0.218 ns at every load. No other net carried the function at
``_57486_``: the whole compare behind it lies within 10 ps of the worst
slack, back to ``u_counter3.u_macro/rd_out[60]``. The search therefore
copied that compare from the SRAM outputs, 24 cells in place of 11, and
the copies, of the synthesized sizes and placed at their pins' mean,
missed setup by 302 ps on their own paths (121 endpoints) and the slew
limit on three pins. Timing repair of new cells is not part of the
stage, so the margin stays empty and the patch of 11 cells stands; its
cost on the worst path is given in section 20.8. The result is given
below.

For release 1.2.1 the same search compared the synthesis of release
1.2's RTL (the base) with that of the checkout (run r24). It found the
two registers of section 20.1 and no other input changed. Their new
functions start from five nets of the base: the outputs of the two
status synchronizers, of the register ``status_req_q`` itself and of
the two gates that give the core and the ring reset, inverted
(``_53513_`` and ``_60412_``). With the base's extracted
parasitics the worst of them has 197.8 ps of setup slack, and the worst
path of the base (21.9 ps in the flow's extraction) is not among them.
The result of both ECOs is given below.

.. table:: Result of the cone extraction

   ======================================  =========  =============
   Item                                    1.1 (r17)  1.2.1 (r24)
   ======================================  =========  =============
   Inputs of registers, macros and ports   27,181     27,181
   Inputs changed in function              4          2
   Cells added                             11         2
   Gates of the old cones removed          9          1
   Nets changed by the patch               36         10
   ======================================  =========  =============

Agreement over the patterns is not a proof. The first search drew the
second family with a fixed word for each bus, and two buses that share
a word were then never unequal. It reused a net that differs from the
new function only where the source of a later fragment matches and its
partition is out of range, and the equivalence check found
``u_counter.entry[57]`` and ``[58]`` different (run r15). The ECO
stage therefore proves the patched netlist against the resynthesized
one with the equivalence check of the sign-off command (``make
eco-patch-equiv``) before any routing, and stops when it fails.

20.4 Patch and placement
------------------------

``flow/eco_patch.tcl`` works on a copy of the base's final database. It
adds the new cells, connects them to the reused nets and moves the D
input of each changed register to its new net. A gate of an old cone
whose outputs are left without loads is removed, and the drivers of its
inputs are then examined in turn. Registers, macros and physical cells
are never removed.

Each new cell starts at the mean position of the pins that it connects
to. A cell that reads an SRAM pin can start inside the SRAM, where no
row lies and no filler cell can make room (the legalizer failed with
DPL-0036 on two such cells of the 24-cell trial in run r17), so such a
cell starts just outside the SRAM's edge nearest to that pin. Only the new cells are
then legalized, with every other cell locked, so no cell of the base
moves. The filler cells near the new
cells are taken out before legalization. Those that no new cell covers
afterwards are put back under their own names and in their own places,
so that only the covered ones are removed, and filler cells are placed
in the remaining gaps. The nets that the patch touched lose their wires
and are listed for the route.

In release 1.2.1 (run r24) the patch added ``eco2_cell94080``
(NAND2x1, placed at 42.07, 9.18 um) and ``eco2_cell94070`` (OA21x2, at
59.45, 24.57 um), removed the AND2x2 ``_94788_`` that had formed the
old D input of ``u_ring.status_ack_q``, and listed ten nets for the
route. Of 116 filler cells taken out, 106 went back in place, 10 were
removed and 8 new ones filled the gaps.

20.5 Route of the changed nets
------------------------------

OpenROAD's detailed router has no mode for a subset of nets. Given a
routed block, it computes pin access for every instance and runs its
passes over the whole die. It also stops on any pin that a new
neighbour has left without an access point, even on a net that the ECO
did not touch (DRT-1231). For these two reasons the timing ECO of
revision 1.0 (``flow/eco.tcl`` and ``flow/eco_route.tcl``) did not
converge on r12's database and stays off (section 16.1).

``flow/eco_route_changed.py`` removes both causes. It reads the patched
DEF into a session of its own and turns every other net into a special
net, whose wires, vias and patch rectangles become special shapes. The
wire path iterator of the database does not return the routing's patch
rectangles (DEF ``RECT``, 97,502 in the 1.0 database), so the script
reads them from the DEF and fails on a ``RECT`` line that it cannot
parse. The router treats the special shapes as fixed metal, so it sees
only the routed nets, and the pins of untouched nets need no access
point. A held net with a wire or patch on M1 or M2, or a V1 or V2 via,
over a pin of a new cell would leave the router no way into that pin
but a short, so such nets are routed again with the changed ones.
Global and detailed routing then run on M2 to M7 with eight threads.

The first route stops at the router's 16th iteration. If violations
remain and the router's report names nets over new pins among them,
those nets are held after all and the route runs once more. In the
24-cell trial of run r17 one such net, ``net7596`` with 30 pins, could
not reach its own pin at ``_92792_/B1`` once routed again (5 violations
from the 4th iteration on); held, it left the new pin under it
reachable, and the second route ended with no violations. The session fails unless the detailed router
ends with no violations and every routed net has wires. Every other
wire of revision 1.0 is kept, as section 16.1 requires of an ECO.

``flow/eco_splice.py`` puts the routed entries into the patched DEF in
place of the unrouted ones and keeps every other line.

The router does not hold the corner spacing of M2 and M3 (20 nm from a
convex corner) against special shapes, so a route that it reports clean
can break that rule against a held wire: the sign-off of 1.1 in run r16 found 28
such markers of the sign-off routing check and 10 errors of the DRC
deck. ``flow/eco_route_check.tcl`` runs the router's checker around
the routed nets and lists every marker on one of them. The checker
works in gcell tiles, and a marker on a tile's edge can be missed in one
tiling while a shape cut by a tile's edge can show a marker that is not
there, so the check runs in tiles of 13.1/7, 17/7 and 21/7 um from the
die's corner, as the sign-off's routing check does, and a marker counts
when two of the three tilings find it. Each corner-spacing marker lies
between a corner of a routed net's wire or via pad and a held net's
shape on the next track, the two apart by 0 to 8 nm along the track.
``flow/eco_corner_fix.py`` lengthens the routed shape along the track
by a patch rectangle until it runs 1 nm beside the held shape, so that
the pair meets the ordinary spacing of neighbouring tracks. A patch
that ends a few nm short of another shape of its own net shows as that
net's own spacing marker, and the next round fills the gap with the
net's metal. Held metal is never changed, and a marker of any other
kind stops the script. Up to three rounds of check and patch run on the
DEF. ``flow/eco_read_def.tcl`` reads the result into the ECO's routed
database and fails on any net of two or more pins without wires, and
the checker runs once more on that database and lists whatever is left
for the sign-off to judge.

Four other remedies were tried and dropped (runs r15 and r17):
obstructions at the markers (the router did not converge), routing the
held nets of the markers again (new markers along them), a non-default
rule of 21 nm spacing on M2 and M3 for the routed nets (130 violations
at the 12th iteration), and a session copy of the technology LEF whose
M2 and M3 spacing table asks 20 nm at zero parallel run (7 markers of
27 left, and with the patch rectangles held one violation that did not
clear). Keeping the held nets regular near the routed ones does not
serve either: the router rips up and routes again every regular net in
its first iteration, or, without guides, fails on them. The flow's own
final stage and GDS stream follow (``make eco-final`` and ``make
eco-gds``).

In release 1.2.1 (run r24) no held net lay over a new pin, so the ten
changed nets were routed alone, with 56,745 nets held as 1,232,412
special shapes (98,059 of them patch rectangles). The router ended with
no violations in 1.5 minutes. The first check found two corner-spacing
markers on routed nets, which two patch rectangles mended, and the
second check and the one on the routed database found none. The whole
stage, synthesis to GDS, took 11 minutes at eight threads.

20.6 Sign-off
-------------

Release 1.2.1 is signed off with ``signoff/tme.toml`` by ``make
signoff``, which builds the base, then the ECO stage, and signs off the
ECO's final results. The configuration differs from that of release
1.2 in the items below.

.. table:: Sign-off configuration of release 1.2.1

   ====================  ================================================================
   Item                  Release 1.2.1
   ====================  ================================================================
   Design                ``design.json``, the checkout
   Synthesized netlist   The checkout synthesized by ``make eco-synth``, against which
                         the equivalence check proves the final netlist
   Database              Final database of the ECO (flow variant ``eco2``)
   ``[frozen]`` start    Final database of the base
   ``[frozen]`` keep     Ports, pin shapes, pin order, outline, clock tree and placement
   ``[frozen]`` except   ``_94788_``, the gate of the old cone that the patch removed
   Patch-size goals      At most 2 cells added, 1 removed, 0 resized, 0 moved and 11
                         nets rerouted (the ten routed nets and the removed gate's net)
   ====================  ================================================================

The patch-size goals are the ECO stage's own report before sign-off
(run r24). The own checks and the hand-off read the ECO's final
netlist and database.

Release 1.1 was signed off with its own configuration,
``signoff/tme_eco1.toml`` (``make eco-signoff``). It includes the same
locked limits file and the same implementation settings as release
1.0, and differs in the items below.

.. table:: Sign-off configuration of revision 1.1

   ====================  ================================================================
   Item                  Revision 1.1
   ====================  ================================================================
   Design                ``build/eco/design.json``, the patched copy
   Synthesized netlist   The patched copy synthesized by ``make eco-synth``, against
                         which the equivalence check proves the final netlist
   Database              Final database of the ECO (flow variant ``eco1``)
   ``[frozen]`` start    Final database of revision 1.0
   ``[frozen]`` keep     Ports, pin shapes, pin order, outline, clock tree and placement
   ====================  ================================================================

The placement keep allows no cell of the start database to move or to
be removed. The ``[frozen]`` table therefore names its exceptions in
``signoff/tme_eco1.toml`` with their reason: the nine gates of the old
cones that the patch removed. The check does not count filler cells.
The configuration's own targets bound the check's figures by the size
of the patch, as the ECO stage reported it before sign-off. The
project's own checks ran again on the ECO's final netlist and database
(``make eco-own-checks``).

20.7 Hand-off
-------------

For release 1.2.1, ``make handoff`` builds the views from the ECO's
final database. The chain description is traced from that database;
the ECO changes no chain, so it equals the base's.

For release 1.1, ``make eco-handoff`` built the views from the ECO's
final database into ``build/handoff_eco1/``, with the checks of the
Meizhou-TME integration notes, section 2. The TAP map was the patched
copy's, with IDCODE 0x2A7E0001, and was held to the copy's RTL and to
the interface specification. The scan chain description had to equal
the committed one of release 1.0 (``handoff/tme_scan_chains.txt``),
because the ECO changed no chain.

20.8 Results
------------

The figures of release 1.2.1 from its release run r25 are listed below
beside those of release 1.2 (r21) and of r23, a layout of the mended
RTL from its own synthesis, at the slow corner in func mode unless
stated.

.. table:: Release 1.2.1 against release 1.2 (runs r21, r23 and r25)

   ===============================  ===============  ===============  ===============
   Figure                           1.2 (r21)        r23              1.2.1 (r25)
   ===============================  ===============  ===============  ===============
   Sign-off                         SIGNOFF PASS,    SIGNOFF OPEN,    SIGNOFF PASS,
                                    28               utilisation      29
   Cells added, removed, moved      (new layout)     (new layout)     2, 1, 0
   Nets rerouted                    (new layout)     (new layout)     11
   Utilisation                      53.64%           53.41%, missed   53.64%
   Setup, SS / TT / FF (ps)         +30.0 / +170.3   +28.4 / +166.6   +21.9 / +169.9
                                    / +227.2         / +225.9         / +227.5
   Hold, SS / TT / FF (ps)          +20.5 / +17.9 /  +23.4 / +18.6 /  +19.7 / +17.1 /
                                    +6.6             +6.8             +7.2
   Links in shift, setup / hold     vs 1.176 ns /    +4,341.7 /       +4,350.6 /
   (ps, SS)                         not timed        +4,800.8         +4,841.3
   ``scan_en`` in shift, setup /    not timed        +2,521.4 (SS) /  +2,707.8 (SS) /
   hold (ps)                                         +57.9 (FF)       +60.8 (FF)
   Hold buffers, scan / all         96 / 477         95 / 515         96 / 479
   Workload power, IR drop          62.13 mW, 1.48%  62.17 mW, 1.41%  62.13 mW, 1.48%
   ===============================  ===============  ===============  ===============

The worst setup path is release 1.2's, from ``u_bucket1.u_macro`` through
the bind's way compare into ``u_template0``. It has 8.1 ps less slack
than in r21, because the base's hold repair, which now also serves
``scan_en`` in shift, and the route after it are not r21's; the ECO's
own cells lie on no path within 197 ps of it. The figures of release
1.1 from run r17 are listed below beside those
of release 1.0, at the slow corner in func mode unless stated.

.. table:: Release 1.1 against release 1.0 (run r17)

   =================================  =====================  =====================
   Figure                             Release 1.0            Release 1.1
   =================================  =====================  =====================
   Sign-off                           SIGNOFF PASS, 28       SIGNOFF PASS, 29
   Cells added, removed, moved        (start)                11, 9, 0
   Nets rerouted                      (start)                67
   Setup, SS / TT / FF                +15.9 / +180.6 /       +11.95 / +181.1 /
                                      +236.7 ps              +236.9 ps
   Hold, SS / TT / FF                 +6.8 / +3.3 / +3.8 ps  +6.6 / +3.8 / +3.9 ps
   Slew and capacitance               no pin over            no pin over
   Router's checker, deck             0, 0                   0, 0
   LVS                                pass                   pass
   IR drop at the workload            1.57%                  1.57%
   Wall time at eight threads         84 min, clone to GDS   about 23 min, ECO stage
   =================================  =====================  =====================

The worst setup path was the same in both releases, from
``u_counter3.u_macro`` to ``u_counter2.u_macro``. It lost 4.0 ps in
release 1.1, because the cone search reused the output of ``_57486_``
on that path and the new gate added a load there (1.47 fF to 2.64 fF in
r16). Keeping the path out of reuse copied the compare logic back to the
SRAM outputs, and the copies missed setup by 302 ps (section 20.3). The
layout of release 1.1 therefore kept the loss of 4.0 ps, because the
ECO stage has no timing repair of new cells.

21. Revision history
====================

The releases of the block are listed below with the function and the
layout of each.

.. table:: Releases

   =======  ========  ===========  ==========  ==============================================
   Release  Revision  Cause order  IDCODE      Layout and sign-off
   =======  ========  ===========  ==========  ==============================================
   1.0      1.0       2, 3, 5, 4   0x1A7E0001  Release commit ``0335e08`` with the layout of
                                               commit ``a5dff86``, signed off in run r14
   1.1      1.1       2, 5, 3, 4   0x2A7E0001  ECO of eleven cells on the layout of release
                                               1.0 (section 20), signed off in run r17 at
                                               commit ``96498bf``
   1.2      1.1       2, 5, 3, 4   0x2A7E0001  New layout with the scan chains stitched
                                               after the clock tree and the bind's own way
                                               comparators (section 16.2), signed off in
                                               run r21 at commit ``06d682c``; capture-drop
                                               bound missed (integration notes, 10.2).
                                               First release run r19 at ``9346936`` failed
                                               two goals
   1.2.1    1.1       2, 5, 3, 4   0x2A7E0001  Status crossing kept through a core reset
                                               (section 12) and the shift checks of
                                               section 11, as an ECO of two cells on the
                                               layout of release 1.2's RTL (section 20),
                                               signed off in run r25 at commit
                                               ``b7e8f67``; capture-drop bound missed.
                                               First layout r23 at ``e32fe00`` missed
                                               utilisation
   =======  ========  ===========  ==========  ==============================================
