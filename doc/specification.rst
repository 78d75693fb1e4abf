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

The block is one flat ASAP7 hard macro of about 48,000 placed cells and
twelve SRAM macros, clocked at 850 MHz. The NIC carries it twice. What
is seen at its ports and registers is given in the Meizhou-TME interface
specification. This document gives the design behind it, the floorplan
and clocking, and the sizes and margins that follow from them.

The data flow runs from west to east, as shown below.

.. code-block:: text

     north: post_*
           |
           v
     +-----------+  write   +-----------+    +-----------+
     | posting,  |--------->| template  |--->| address   |------------------+
     | bind,     |          | store     |    | unit      |                  |
     | buckets,  |          +-----------+    +-----------+                  v
     | list      |                ^                                +-------------+
     +-----------+                | read                           | DMA queue   |--> dma_*
           ^                      |                                +-------------+
           |                      |                                       | order
     +-----------+                |                                       v
     | ingress,  |----------------+                                +-------------+
     | capture,  |    +---------+   +------------+   +----------+  | event queue |--> cpl_*
     | decode    |--->| counter |-->| completion |-->| arrival, |->|             |
     +-----------+    | banks   |   | queue      |   | pointers |  +-------------+
           ^          +---------+   +------------+   +----------+
     west: desc_*                                                             east

2. Units
========

The units are listed below in the order of the data flow. Each is one
module in its own file.

.. table:: Units

   ===============  ====================  ================================================
   Unit             Module                Function
   ===============  ====================  ================================================
   Ingress          ``tme_ingress``       Capture register, two-entry skid buffer, decode,
                                          resource scheduling
   Posting          ``tme_post``          Posting intake, bin insert, list insert, cancel
   Bind matcher     ``tme_bind``          Hash, four-way and list compare, oldest match,
                                          handle allocation
   Template store   ``tme_template``      128 templates of 128 bits, free list
   Counter unit     ``tme_counter``       Four counter banks, read-modify-write of counts
   Arrival unit     ``tme_arrival``       Completion queue, four arrival banks, map cache
   Completion unit  ``tme_complete``      Pointers, mask and find-first-zero, events
   Address unit     ``tme_address``       DMA address and write
   Output stage     ``tme_egress``        DMA and event queues to the east ports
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
at edge N.

3.1 Later fragment
------------------

A later fragment of partition ``p`` of template ``T`` passes the stages
below. The bit slices of ``p`` select its bank, word and bit as given in
section 4.2.

.. table:: Later fragment

   =====  ====================================================================
   Cycle  Work
   =====  ====================================================================
   1      The capture register addresses counter bank ``p[1:0]`` and word
          ``T`` of both template macros. The valid bit of ``T`` is read from
          flops.
   2      The counter nibble is selected, decremented, tested for zero and
          written back to the same word. The template fields are registered
          and the fragment is checked. A fragment that fails a check writes
          no counter.
   3      The partition offset is multiplied (8 by 11 bits). A partition
          whose count reached zero looks up the map cache, straight from the
          counter stage when the completion queue is empty. On a hit the
          completion unit sets the bit, masks below ``pointer[T]`` and finds
          the first zero.
   4      The DMA address is added (base, product, byte offset) and written
          to the DMA queue. A hit registers its event. A miss writes back a
          dirty victim, or gathers word ``T`` of the four arrival banks when
          the victim is clean.
   5      ``dma_valid`` is high. A clean miss finds the first zero straight
          from the bank read data. A dirty miss gathers word ``T``.
   6      ``cpl_valid`` is high after a hit or a clean miss. A dirty miss
          finds the first zero.
   7      ``cpl_valid`` is high after a dirty miss.
   =====  ====================================================================

An event is offered only after every DMA write produced before it has
been transferred, so that ``cpl_valid`` stays a register output. With
the outputs ready, the DMA write of the fragment transfers at edge 5,
which holds the event of a hit to cycle 6.

3.2 Bind
--------

A first fragment with key ``K`` of partition ``p`` passes the stages
below. ``H`` is the lowest free handle in cycle 1.

.. table:: Bind

   =====  ====================================================================
   Cycle  Work
   =====  ====================================================================
   1      The hash of ``K`` addresses the bin in both bucket macros. The
          wildcard list is compared with ``K`` and the result registered.
          Word ``2H`` of all four counter banks is written.
   2      The four ways are compared and the oldest match is chosen between
          them and the list result. The bin is written back with the bound
          way invalid and the age masks rewritten. The template of ``H`` and
          word ``2H + 1`` of all four counter banks are written. The map cache
          installs a zero map for ``H``.
   3      The fragment continues as in cycle 3 of section 3.1, with base,
          size and count taken from the bound receive. BIND (and SOURCE for a
          wildcard receive) enter the event path.
   =====  ====================================================================

The counter words are written whole, with every nibble set to the
fragments per partition except the nibble of ``p``, which is one less.
A partition with one fragment is therefore complete at the bind, and
the bind sets its bit in the new map and passes it to the completion
unit. The counter writes are harmless when nothing matches, because
``H`` stays free.

3.3 Posting
-----------

A posting reads its bin and compares the wildcard list in cycle 1. In
cycle 2 it is stored in a free way of the bin, with the age masks
rewritten, or appended to the list, or answered with REJECTED. A cancel
compares the same bin and the list in cycle 1 and removes the oldest
receive with equal fields in cycle 2. A posting with a wildcard goes to
the list and does not use the bin result.

3.4 Scheduling
--------------

The ingress issues at most one descriptor or posting a cycle. It never
issues an item whose resources are still held by an earlier one. The
resources and the edges for which each item holds them are listed
below.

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

A bind holds every counter bank and the template store, so the next
item follows it two cycles later. Postings and binds alternate on the
bucket store when both wait.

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

The template valid bits are held in flops, beside the free list. The
arrival bit and the counter of partition ``p`` of template ``T`` are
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

5.1 Map cache
-------------

The arrival unit keeps a cache of four 256-bit maps with their handles
and dirty bits, replaced least recently used first. A completion that
hits reads no bank. A miss takes the least recently used entry. If the
victim is dirty, its map is written back in one cycle, each bank taking
its 64 bits, and word ``T`` of all four banks is gathered in the next.
The banks are interleaved by ``p[1:0]``, so the 256-bit map is formed by
wiring alone. Misses are pipelined at one every two cycles.

A bind installs a zero map for its handle and marks it dirty, because
the banks may still hold the map of the handle's previous use. A
template that is done has its entry dropped without a write-back, and
its handle returns to the free list.

Two hazards are closed by waiting. A completion for a template whose
miss is in flight waits until that map is installed, so that it sets
its bit in the map that the first completion left. A completion for
the template whose entry is being written back as a victim waits
likewise, and then misses on the written-back map. A bind that evicts a
dirty entry takes one bank cycle, served in turn with the misses.

5.2 Completion queue and rates
------------------------------

A queue of eight entries stands between the counter stage and the
arrival unit. It holds, in the order of acceptance, every item that
will produce an event: completed partitions, binds, unmatched or refused
descriptors, and answered postings. Each item enters at the end of its
cycle 2, where its outcome is known. Items other than completions pass
the arrival unit in one cycle. Events are therefore produced in the order
of their causes even when a completion waits for its map. The ingress
stops issuing while the queue has fewer free entries than the items in
flight ahead of it.

The completion rate follows from the service time of the arrival unit,
which is one cycle for a hit and two for a miss. The cases are listed
below.

.. table:: Completion service

   ================================================  =============================================
   Stream                                            Rate
   ================================================  =============================================
   At most four templates completing                 Every completion hits in steady state, 1.0 cycle
                                                     per fragment
   Two or more fragments per partition, more than    At most one completion in two fragments, which
   four templates                                    a miss every two cycles serves, 1.0 cycle per
                                                     fragment
   One fragment per partition, more than four        Every fragment completes and misses, 2.0 cycles
   templates interleaved                             per fragment
   ================================================  =============================================

With two or more fragments per partition the queue absorbs bursts. A
run of back-to-back completions that all miss grows the backlog by half
an entry a cycle, so a run of up to 16 is absorbed. The rate of 1.0
therefore holds for any number of templates when no window of ``W``
cycles holds more than ``W / 2 + 8`` completions that miss. A stream
that sends the first fragment of every partition of many templates and
then all their last fragments breaks this bound and slows to 2.0 cycles
per fragment while the misses last.

5.3 Pointers
------------

The pointers are 128 entries of 9 bits in flops. The ninth bit is
needed because a pointer reaches 256 when all partitions of a full
template have arrived. Each entry is behind its own clock gate, so only
the entry that advances is clocked and no enable mux is needed.

When a partition arrives, the completion unit sets its bit, masks every
bit below ``pointer[T]`` as set, and finds the first zero. A result at
or beyond the partition count gives the count. The pointer advances,
and an event is produced, only when the arrived partition equals the
pointer. The advance stays in one cycle, because back-to-back
completions of one template depend on it.

6. Matching order
=================

The wildcard list holds ``WILDCARD_ENTRIES`` receives (16 planned, 8 to
24 accepted) in flops, in order of posting, and every entry is compared
with a key in one cycle. An entry holds valid, both wildcard flags,
context, rank, tag, base, size and count, which is 126 flops. The
placement rule is given in the Meizhou-TME interface specification,
section 7.1.

The rule keeps the order of posting for every message. A specific
receive goes to its bin only when no list entry could match a message
that it matches, so any bin entry that shares a message with a list
entry was posted before that entry. The oldest match is therefore a
matching bin way when there is one, and otherwise the first matching
list entry. Within a bin, the oldest matching way is the one whose
``older`` mask names no other matching way. The masks are rewritten
whenever the bin is written.

A long-lived wildcard receive does not divert later specific postings
to the list unless they share its context and could match its
messages. A posting that needs the list while it is full is answered
with REJECTED, so ``post_ready`` never waits for list space.

7. Ordering and back-pressure
=============================

DMA writes leave in the order of their descriptors, and events in the
order of their causes. The east output stage keeps a DMA queue and an
event queue. Each event records how many DMA writes were queued ahead
of it and is offered once they have all been transferred. DMA writes
may pass events produced before them.

Back-pressure runs from ``dma_ready`` and ``cpl_ready`` through the east
queues to the ingress. When it issues an item, the ingress reserves
space for every output that the item can produce: one DMA write for a
fragment, three events for a first fragment (BIND, SOURCE and a pointer
event), and one event for a later fragment or a posting. An item that
finds too little space is not issued. Both ready outputs are
registers, so the intake behind each holds the transfer accepted in the
cycle in which its ready falls.

8. Errors and limits
====================

The checks of a later fragment are made in cycle 2 from the template
read and the descriptor. A fragment that fails one writes no counter
and produces its ERROR event in place of the DMA write. A first
fragment with zero fragments per partition is refused in cycle 1 and
takes no handle. A first fragment that matches nothing produces
UNEXPECTED and no DMA write. A first fragment that matches when no
handle is free produces ERROR NO_TEMPLATE, leaves the receive posted,
and never stalls the descriptor stream, because only later descriptors
could free a handle. The outcomes are given in the Meizhou-TME
interface specification, sections 6 to 9.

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

After ``rst_n`` rises, the synchronizer releases the core in two
cycles, the 64 bins are cleared in 64 cycles, and the ready registers
rise in the next, so both readies rise about 67 cycles after the first
edge that samples ``rst_n`` high. Counter and arrival words need no
clear, because a bind writes the counters of its handle and installs a
zero map marked dirty.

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
   shift    10 ns       10 ns, same edge     20 ns    1          1      free
   capture  1.176 ns    5 ns                 20 ns    0          1      free
   bist     1.176 ns    5 ns                 20 ns    0          0      free
   =======  ==========  ===================  =======  =========  =====  ===========

BIST select is held at 0 by case analysis in func only. In shift and
capture it is a scanned flop whose output feeds the scan input of the
next flop in its chain, and a case value there would remove that link's
hold check. In bist mode it is left free so that its paths to the collar
muxes are timed.

In shift mode ``clk`` and ``ring_clk`` come from one tester timing at
100 MHz with 300 ps (3%) of setup uncertainty, and the paths between
them are timed through the lockup latches. Capture is launch-on-capture
with two ``clk`` pulses at speed.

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

Request and acknowledge reset to idle. The held data register of the
configuration is outside the ring reset, and each receiver loads its
synchronized input while its own reset is asserted, so a reset of
either side never makes a false edge. Every crossing path has a
``set_max_delay`` of one core period (1.176 ns) with
``set_false_path -hold``. The bound keeps the held data settled before
the request reaches the receiver two core cycles later.

One four-phase exchange takes at most two passes through each side's
synchronizer, about 2 x (3 x 1.176 + 3 x 5) = 37 ns or 7.4 ring cycles.
This is within the 20 ring cycles in which STATUS must refresh, and a
configuration write reaches the core within one ring cycle and three
core cycles.

13. Test
========

13.1 Scan
---------

Full scan uses sixteen chains, balanced within eight flops and stitched
in placement order by the project's odb script. Synthesis maps flops to
``DFFHQNx*`` (with ``DFFHQx4`` barred). The script swaps them for
``SDFHx*`` after the floorplan and stitches the chains after global
placement. A ``DLLx1`` lockup latch stands wherever a chain passes
between ``clk`` and ``ring_clk`` flops. TAP flops and the first stage of
every reset synchronizer are left out, and no chain ends on a first
stage. The clock gates are ``ICGx*`` cells with SE driven by
``scan_en``.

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
below, each with the 35 ps uncertainty and about 5% OCV. They are
estimates, and those through a macro rest on its typical-only Liberty.

.. table:: Longest internal paths (estimates)

   ============================================================  ========  ========
   Path                                                          Estimate  Margin
   ============================================================  ========  ========
   Bucket read, four-way compare, oldest choice, bin write-back  750 ps    308 ps
   and template write (bind cycle 2)
   Pointer advance after a miss, from the four arrival banks     710 ps    348 ps
   Counter read, nibble select, decrement and write-back         680 ps    378 ps
   Pointer advance after a hit, from the map cache               550 ps    508 ps
   Offset multiply, 8 by 11 bits, from registered fields         450 ps    608 ps
   ============================================================  ========  ========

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
west edge with no logic in front of it.

The macro inputs need about 50 ps of hold plus the 8 ps uncertainty at
every corner. The 1,518 macro inputs (2 x 264 + 6 x 73 + 4 x 138) get
hold buffers after the clock tree, about 7,600 of them (an estimate).

17. Cell budget
===============

The figures that bound the cell count are listed below.

.. table:: Cell budget

   ===================================================  ===============
   Figure                                               Cells
   ===================================================  ===============
   Planned size, placed                                 about 48,000
   Locked cell figure                                   96,000
   Sign-off bar on the synthesized netlist, 1.5 times   144,000
   Hold buffers on macro inputs (estimate)              about 7,600
   ``WILDCARD_ENTRIES`` step (estimate)                 about 450
   Lever range, 8 to 24 entries around 16               about 3,600
                                                        either way
   ===================================================  ===============

The first synthesis gives the first count. Hold buffers and timing
repair add thousands of cells after it, more than the lever can take
back, so ``WILDCARD_ENTRIES`` is set from the placed count, nearest to
48,000, and checked again after routing. SLVT cells are at most 28% of
the cells, and LVT is free.

18. Throughput and latency
==========================

The rates and latencies of the Meizhou-TME interface specification,
section 15, follow from the pipeline. A later fragment holds its counter
bank for two edges, which gives 1.0 cycle per fragment across banks and
2.0 within one bank. A bind holds the bucket store, the template store
and every counter bank for two edges, which gives 2.0 cycles per bind.
Completions keep the fragment rate as derived in section 5.2.

The latencies without contention are listed below, as the first cycle
in which the valid is high.

.. table:: Latency

   =====================================  =====  ======
   Output                                 Cycle  Target
   =====================================  =====  ======
   DMA write                              5      5
   Event after a hit                      6      7
   Event after a clean miss               6      7
   Event after a miss with dirty victim   7      7
   =====================================  =====  ======

19. Verification
================

19.1 Reference model and testbench
----------------------------------

A SystemVerilog reference model is written from this specification and
the interface specification before the RTL. The self-checking top-level
testbench is written from them by an author other than the RTL's and
compares every output with the model. It is planned as the twelve
runs below, under 40 seconds together. The runs that measure a target print a
FIGURE line.

.. table:: Testbench runs

   ==============  =============================================================  =======================================  ======
   Run             Content                                                        FIGURE                                   Target
   ==============  =============================================================  =======================================  ======
   workload        Bank-striped, two or more fragments per partition, outputs     ``cycles_per_fragment``                  1.0
                   ready, four templates, then eight interleaved. Gives the       ``cycles_per_fragment_eight_templates``  1.0
                   activity for power
   one_bank        Repeated fragments of one partition                            ``cycles_per_fragment_one_bank``         2.0
   binds           Back-to-back binds, two postings of one key                    ``cycles_per_bind``                      2.0
   latency         Single fragments without contention                            ``dma_latency_cycles``                   5
                                                                                  ``completion_latency_cycles``            7
   matching        Wildcard order with long-lived wildcards, full bins, a full
                   list, cancels, cancel against bind
   templates       Out-of-order partitions, one-fragment partitions, more
                   templates than cache entries, successive completions of an
                   uncached template, re-bind of a freed handle
   backpressure    ``dma_ready`` held low with ``cpl_ready`` high, events
                   behind DMA writes
   errors          Every error cause
   resets          Each reset alone in mid-traffic and mid-handshake, an
                   access in the first cycle after it ends
   ring_tap        Ring frames and registers, IDCODE and BYPASS
   bist            All twelve macros, traffic fenced, a fragment held by
                   ``dma_ready`` low at the start
   bist_fault      A planted stuck bit, per-macro fail and first failing
                   address
   ==============  =============================================================  =======================================  ======

19.2 Models
-----------

Two small Murphi models are checked before the RTL of their units is
written. ``model/messages.m`` checks the posting, cancel, wildcard and
bind ordering rules, with a message that a state does not expect
treated as an error. ``model/pipeline.m`` checks the fragment pipeline
cycle by cycle, with the counter banks, template store, bucket bin, map
cache, completion queue and pointers, and only the stalls and bypasses
stated in this document. Both check ownership, data, order and
deadlock at the smallest size at which requests collide. ``make model``
runs them outside CI. Their sizes and what each leaves out are given in
the notes beside them, and each counterexample becomes a testbench
case.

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
