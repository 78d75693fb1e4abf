.. ======================================================================
.. design_review.rst    Failing cases found in the plan and their fixes
.. ======================================================================

===========================
Meizhou-TME design review
===========================

1. Review
=========

The plan of the Meizhou-TME specification was reviewed against the
requirements before design work began. Concrete cases were worked
through it step by step, and its budgets were computed again. Every
finding below is a case that failed, with its severity, the fix now in
the specification or the reason for none, and the test or run that
covers it. A serious finding gives a wrong output, a lost or early
event, a missed target or a failed sign-off check. A minor finding
leaves a gap in timing, test or budgeting that would show up later.
The last column names the bench runs, the Murphi models and the
sign-off checks that cover each case. Run r09 (``make signoff`` from a
clean checkout of ``ee8391f``) ran every check named here. The bench
runs, ``gatesim``, ``crossings``, ``ir`` (1.44%) and ``size`` passed.
``slack`` failed at SS in func, capture and bist by 1.98 ps on three
endpoints, none of them on the paths of R10, and passed in shift and in
every mode at hold, so R13 and R17 are covered by passing checks.

2. Findings
===========

The findings are listed below.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Two fragments of one partition accepted two cycles apart. The
       counter was written back in cycle 3, where the second fragment
       read it. Waiting gave 3.0 cycles per fragment in one bank, and
       reading early lost a decrement, so the partition never completed.
     - serious
     - The count is written back in cycle 2 from the decrement, so a
       bank is held for exactly two edges.
     - ``one_bank`` (``cycles_per_fragment_one_bank``),
       ``model/pipeline.m``
   * - R2
     - Two first fragments of one key two cycles apart, with two
       matching postings in the bin. The second read the bin before the
       first wrote it back, and both bound the oldest posting.
     - serious
     - The bin is written back in cycle 2 with the compare. The counter
       words of the new handle and the template are written in the same
       two edges.
     - ``binds`` (``cycles_per_bind``), ``model/pipeline.m``
   * - R3
     - The kit's model of ``fakeram_256x128`` ORs a write into the word.
       A count of 2 written over 1 read back 3, and March C- failed on
       all four counter banks.
     - serious
     - The project models all three macro types, overwriting on a
       write, with defined read data after a write and X after a cycle
       with ``ce_in`` low.
     - All twelve bench runs, sign-off ``gatesim``
   * - R4
     - A bind whose own partition had one fragment wrote that count as
       zero and set no bit. The pointer never passed the partition and
       the handle was never freed.
     - serious
     - The bind installs the map with its own bit set and passes the
       partition to the completion unit.
     - ``templates``, ``latency``, ``model/pipeline.m``
   * - R5
     - The last arrival word of a finished template waited in a bank
       write buffer while its handle was bound again. The buffer then
       overwrote the cleared word, and partitions were reported before
       their data.
     - serious
     - The bank write buffers are removed. A four-entry write-back map
       cache holds the active maps, a bind installs a zero map, and a
       finished template's slot is dropped.
     - ``model/pipeline.m``, ``templates``
   * - R6
     - Two templates alternating in bank order, with completions back
       to back. Every completion gathered all four banks and the
       stream ran at 1.06 to 1.12 cycles per fragment.
     - serious
     - The map cache serves the completions of up to four templates
       without a bank access. More templates are covered by R21.
     - ``workload`` (``cycles_per_fragment``)
   * - R7
     - One long-lived wildcard receive followed by 16 specific
       postings. All went to the list, and ``post_ready`` fell while
       the 256 ways stood empty.
     - serious
     - A specific posting goes to the list only when a list entry could
       match one of its messages or its bin is full.
     - ``model/messages.m``, ``matching``
   * - R8
     - With the wildcard list full, ``post_ready`` stayed low and a
       cancel queued behind the stalled posting could not be taken.
     - serious
     - A posting that needs the full list is answered with REJECTED,
       and ``post_ready`` never waits for list space.
     - ``matching``
   * - R9
     - A TAP reset after a BIST run flipped a toggle crossing and
       started March C- in mid-traffic. A ring reset after one write
       applied a default word again.
     - serious
     - Four-phase handshakes that reset to idle, a level BIST request,
       held data outside the ring reset, and receivers that load their
       synchronized input while in reset.
     - ``resets``, sign-off ``crossings``
   * - R10
     - The template read and the 8 by 11 bit multiply in one cycle came
       to 950 to 1,150 ps against 1,058 ps.
     - serious
     - The template fields are registered in cycle 2, multiplied in
       cycle 3 and added in cycle 4. ``dma_valid`` stays in cycle 5.
     - ``latency`` (``dma_latency_cycles``), sign-off ``slack``
   * - R11
     - About 28 mW over 32,600 um2 with each bump as a point source
       came to about 2.7% overall and 3.2% over the bank cluster,
       against 2.4%.
     - serious
     - Each bump feeds over its pad footprint, M7 is denser over the
       bank cluster, M8 and M9 are wide meshes, and the grid is
       analysed with the macro power before placement.
     - Early IR run of the grid, sign-off ``ir``
   * - R12
     - A BIST start during traffic, or an abort after the second
       element, left the macros out of step with the flops.
     - minor
     - Both readies are low from the start until the run ends or is
       aborted, and the clears of a core reset follow. R19 completes
       the fence.
     - ``bist``
   * - R13
     - Case analysis held the BIST select in every mode, so no mode
       timed its paths to the collar muxes.
     - minor
     - The BIST select is left free in bist mode.
     - Sign-off ``slack`` in bist mode
   * - R14
     - With ``dma_ready`` low for ten cycles and ``cpl_ready`` high, a
       PARTITIONS_READY event left while the partition's last write was
       still waiting.
     - minor
     - An event is offered only after every DMA write produced before
       it has been transferred.
     - ``backpressure``
   * - R15
     - Synthesis was held to 96,000 cells where sign-off allows 1.5
       times that. About 7,600 hold buffers on macro inputs appear
       after the clock tree, more than the wildcard list can take back.
     - minor
     - The bar of 144,000 synthesized cells is stated. After the first
       synthesis ``WILDCARD_ENTRIES`` was set to 8, its lowest value,
       and the count stays above the plan.
     - ``runs/r01_first_synthesis.rst``, sign-off ``size``
   * - R16
     - Two completions in succession for a template that was not
       cached, or a completion close behind its bind on a reused handle.
       The later one gathered a stale bank word, and an arrival bit was
       lost.
     - serious
     - A missing template gets its slot in the look-up cycle, so the
       later completion hits it and reads the map after the first.
     - ``model/pipeline.m``, ``templates``
   * - R17
     - Case analysis fixed the output of the BIST select flop in shift.
       That flop is scanned, so the hold check of its link to the next
       scan flop was lost.
     - serious
     - The BIST select is held by case analysis in func only.
     - Sign-off ``slack`` in shift mode, scan shift simulation
   * - R18
     - The asynchronous assertion of ``rst_n`` reached synchronous
       flops and the ready outputs without any timing check.
     - serious
     - Both edges of each reset are synchronized, only the registered
       reset drives flops and readies, and a minimum pulse width of four
       cycles is specified.
     - ``resets``, sign-off ``crossings``
   * - R19
     - Descriptors in flight when a BIST run started read the macros
       after the collars had switched, and their DMA writes went to
       wrong host addresses.
     - serious
     - The core is cleared at the start, one cycle before the collars
       switch. Readies and output valids stay low until the run ends,
       and the bins are cleared before the readies rise.
     - ``bist``
   * - R20
     - A cancel and a bind on one receive. The host could not tell which
       had won and whether the buffer was still in use.
     - serious
     - Every cancel is answered with CANCELLED, saying whether a receive
       was removed and naming it by its base. It leaves after the BIND
       of an earlier bind.
     - ``matching``, ``model/messages.m``
   * - R21
     - More than four templates interleaved. Every completion missed
       the map cache, and the stream fell below one fragment per cycle.
     - serious
     - A completion queue of eight entries, and misses at one every two
       cycles. The rate of 1.0 is stated for streams within a bound of
       misses, and longer bursts are a stated limit.
     - ``workload`` (``cycles_per_fragment_eight_templates``,
       ``cycles_per_fragment_long_bursts``)
