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
The last column names what covers each case: the bench runs of
``signoff/tme.toml`` (listed in ``design.json`` and run in CI), the
Murphi models of ``model/`` (``make model``, outside CI), the project's
own checks in ``tests/cases/``, the sign-off checks and the run records
in ``runs/``. Where the evidence is the sign-off of the final database,
it is the release run r14 (runs/r14_release_run.rst), which gave
``SIGNOFF PASS`` with every check of the command: among them the bench
runs, ``gatesim``, ``crossings``, ``ir`` (1.57%), ``size``, ``rtl``,
``routing``, ``drc``, ``lvs``, ``electrical`` (no pin over the slew
limit) and ``slack`` in every mode and corner (setup +15.9 ps at SS,
hold +3.3 ps at TT); the scan shift simulation through all sixteen
chains passed on its final netlist.
Earlier figures quoted in the rows are from r09. ``make bench`` at
commit ``4fbdcf4`` passed all twelve bench runs, with the figures
quoted below. Where no test or run covers a case, its row says so.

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
     - ``one_bank`` (repeated fragments of one partition in one bank,
       ``cycles_per_fragment_one_bank`` 1.992),
       ``model/pipeline.m`` at the bank size (two fragments of one
       partition two cycles apart)
   * - R2
     - Two first fragments of one key two cycles apart, with two
       matching postings in the bin. The second read the bin before the
       first wrote it back, and both bound the oldest posting.
     - serious
     - The bin is written back in cycle 2 with the compare. The counter
       words of the new handle and the template are written in the same
       two edges.
     - ``binds`` (two first fragments of one key two edges apart bind two
       receives, ``cycles_per_bind`` 1.968), ``model/pipeline.m`` at the
       bank size (one bin of two ways)
   * - R3
     - The kit's model of ``fakeram_256x128`` ORs a write into the word.
       A count of 2 written over 1 read back 3, and March C- failed on
       all four counter banks.
     - serious
     - The project models all three macro types, overwriting on a
       write, with defined read data after a write and X after a cycle
       with ``ce_in`` low.
     - All twelve bench runs on the RTL with the project's models,
       ``bist`` and ``bist_fault`` (March C- on the counter banks),
       sign-off ``gatesim`` on both netlists (r09), release run r14
       (runs/r14_release_run.rst)
   * - R4
     - A bind whose own partition had one fragment wrote that count as
       zero and set no bit. The pointer never passed the partition and
       the handle was never freed.
     - serious
     - The bind installs the map with its own bit set and passes the
       partition to the completion unit.
     - ``templates`` (one-fragment partitions at the bind and later,
       partition counts 1 to 64), ``latency`` (one-fragment bind),
       ``model/pipeline.m`` at the cache size
   * - R5
     - The last arrival word of a finished template waited in a bank
       write buffer while its handle was bound again. The buffer then
       overwrote the cleared word, and partitions were reported before
       their data.
     - serious
     - The bank write buffers are removed. A four-entry write-back map
       cache holds the active maps, a bind installs a zero map, and a
       finished template's slot is dropped.
     - ``model/pipeline.m`` at the bank size (a handle bound again after
       its release), ``templates`` (a freed handle bound again at once
       and after the window, a completion behind its bind on a reused
       handle)
   * - R6
     - Two templates alternating in bank order, with completions back
       to back. Every completion gathered all four banks and the
       stream ran at 1.06 to 1.12 cycles per fragment.
     - serious
     - The map cache serves the completions of up to four templates
       without a bank access. More templates are covered by R21.
     - ``workload`` (four templates interleaved,
       ``cycles_per_fragment`` 1.000), ``templates`` (six templates
       through the four slots, no rate measured)
   * - R7
     - One long-lived wildcard receive followed by 16 specific
       postings. All went to the list, and ``post_ready`` fell while
       the 256 ways stood empty.
     - serious
     - A specific posting goes to the list only when a list entry could
       match one of its messages or its bin is full.
     - ``model/messages.m``, ``matching`` (two long-lived wildcards
       followed by more than 40 specific postings, with STATUS read)
   * - R8
     - With the wildcard list full, ``post_ready`` stayed low and a
       cancel queued behind the stalled posting could not be taken.
     - serious
     - A posting that needs the full list is answered with REJECTED,
       and ``post_ready`` never waits for list space.
     - ``matching`` (a full list, with cancels behind REJECTED
       postings)
   * - R9
     - A TAP reset after a BIST run flipped a toggle crossing and
       started March C- in mid-traffic. A ring reset after one write
       applied a default word again.
     - serious
     - Four-phase handshakes that reset to idle, a level BIST request,
       held data outside the ring reset, and receivers that load their
       synchronized input while in reset.
     - ``resets`` (TAP reset after a finished run with the request high,
       ring reset and core reset each with a CONTROL write in flight),
       sign-off ``crossings`` (r09), release run r14
       (runs/r14_release_run.rst)
   * - R10
     - The template read and the 8 by 11 bit multiply in one cycle came
       to 950 to 1,150 ps against 1,058 ps.
     - serious
     - The template fields are registered in cycle 2, multiplied in
       cycle 3 and added in cycle 4. ``dma_valid`` stays in cycle 5.
     - ``latency`` (``dma_latency_cycles`` 5), sign-off ``slack`` at the
       slow corner, whose three failing endpoints in r09 lie outside
       these paths, release run r14 (runs/r14_release_run.rst)
   * - R11
     - About 28 mW over 32,600 um2 with each bump as a point source
       came to about 2.7% overall and 3.2% over the bank cluster,
       against 2.4%.
     - serious
     - Each bump feeds over its pad footprint, M7 is denser over the
       bank cluster, M8 and M9 are wide meshes, and the grid is
       analysed with the macro power before placement.
     - No early IR run of the grid was made, and no script or record
       of one exists. Sign-off ``ir`` at the slow corner failed in r08
       (3.34%) and passed in r09 (1.44%), release run r14
       (runs/r14_release_run.rst)
   * - R12
     - A BIST start during traffic, or an abort after the second
       element, left the macros out of step with the flops.
     - minor
     - Both readies are low from the start until the run ends or is
       aborted, and the clears of a core reset follow. R19 completes
       the fence.
     - ``bist`` (traffic before, during and after a run, readies and
       valids checked low through the fence, an abort by a falling
       request), ``resets`` (aborts by TAP reset and by core reset)
   * - R13
     - Case analysis held the BIST select in every mode, so no mode
       timed its paths to the collar muxes.
     - minor
     - The BIST select is left free in bist mode.
     - Sign-off ``slack`` in bist mode (r09), release run r14
       (runs/r14_release_run.rst). No report in ``runs/`` shows the
       collar paths themselves
   * - R14
     - With ``dma_ready`` low for ten cycles and ``cpl_ready`` high, a
       PARTITIONS_READY event left while the partition's last write was
       still waiting.
     - minor
     - An event is offered only after every DMA write produced before
       it has been transferred.
     - ``backpressure`` (``dma_ready`` low with ``cpl_ready`` high, and
       random readies). The bench refuses a PARTITIONS_READY or
       TEMPLATE_DONE that leaves before the DMA writes of its
       partitions
   * - R15
     - Synthesis was held to 96,000 cells where sign-off allows 1.5
       times that. About 7,600 hold buffers on macro inputs appear
       after the clock tree, more than the wildcard list can take back.
     - minor
     - The bar of 144,000 synthesized cells is stated. After the first
       synthesis ``WILDCARD_ENTRIES`` was set to 8, its lowest value,
       and the count stays above the plan.
     - Cell counts in runs/r01_first_synthesis.rst (synthesis),
       runs/r04_placed_timing.rst (placement) and
       runs/r09_release_run.rst (routed), sign-off ``size`` (r09),
       release run r14 (runs/r14_release_run.rst). The planned 48,000
       placed cells are missed; the planned size is corrected in the
       specification, section 17
   * - R16
     - Two completions in succession for a template that was not
       cached, or a completion close behind its bind on a reused handle.
       The later one gathered a stale bank word, and an arrival bit was
       lost.
     - serious
     - A missing template gets its slot in the look-up cycle, so the
       later completion hits it and reads the map after the first.
     - ``model/pipeline.m`` at the cache size, whose two
       counterexamples are the ``templates`` cases of an evicted
       template and of a completion behind its bind on a reused handle
   * - R17
     - Case analysis fixed the output of the BIST select flop in shift.
       That flop is scanned, so the hold check of its link to the next
       scan flop was lost.
     - serious
     - The BIST select is held by case analysis in func only.
     - Sign-off ``slack`` in shift mode at hold (r09), the scan shift
       simulation through all sixteen chains on the final netlist
       (``make scan-shift``, tests/cases/scan_shift_tb.sv, r09), release
       run r14 (runs/r14_release_run.rst)
   * - R18
     - The asynchronous assertion of ``rst_n`` reached synchronous
       flops and the ready outputs without any timing check.
     - serious
     - Both edges of each reset are synchronized, only the registered
       reset drives flops and readies, and a minimum pulse width of four
       cycles is specified.
     - ``resets`` (core reset in mid-traffic with accesses held through
       it), sign-off ``crossings`` (r09), the four-state run
       (``make four-state``, tests/cases/four_state_tb.sv, r09), release
       run r14 (runs/r14_release_run.rst)
   * - R19
     - Descriptors in flight when a BIST run started read the macros
       after the collars had switched, and their DMA writes went to
       wrong host addresses.
     - serious
     - The core is cleared at the start, one cycle before the collars
       switch. Readies and output valids stay low until the run ends,
       and the bins are cleared before the readies rise.
     - ``bist`` (a start with traffic in flight and a DMA write held by
       ``dma_ready`` low, checked against the model cleared at the
       start)
   * - R20
     - A cancel and a bind on one receive. The host could not tell which
       had won and whether the buffer was still in use.
     - serious
     - Every cancel is answered with CANCELLED, saying whether a receive
       was removed and naming it by its base. It leaves after the BIND
       of an earlier bind.
     - ``matching`` (a cancel before and after a bind, and a cancel and
       a first fragment of one receive at one edge, twelve times),
       ``model/messages.m``
   * - R21
     - More than four templates interleaved. Every completion missed
       the map cache, and the stream fell below one fragment per cycle.
     - serious
     - A completion queue of eight entries, and misses at one every two
       cycles. The rate of 1.0 is stated for streams within a bound of
       misses, and longer bursts are a stated limit.
     - ``workload`` (``cycles_per_fragment_eight_templates`` 1.000).
       ``cycles_per_fragment_long_bursts`` (1.318) is printed without a
       target, and bursts beyond the stated bound stay a limit
       (``throughput_bursts`` in ``signoff/pending``)
   * - R22
     - Scan chains stitched after global placement, in bands across the
       core. A link crossed a clock-tree leaf at most steps (4,402 of
       7,651 links), and 1,567 of those links had less hold than the
       repair's margin, because the derate acts on the unshared part of
       the two clock paths. Each took a delay cell (1,592 in release 1.1).
     - minor
     - The chains are stitched again after the tree, along its walk, so
       that nearly every link stays inside one leaf (specification,
       section 13.1).
     - ``make scan-links`` (runs/r18_scan_hold_diagnosis.rst), release
       run r19 with the own check ``hold-buffers`` (109 on scan links,
       519 in all) and the scan shift through all sixteen chains
       (runs/r19_release_1_2.rst); release run r21 with 96 on scan
       links, 477 in all (runs/r21_release_1_2.rst)
   * - R23
     - One set of way comparators shared by the posting and the bind,
       with the compared key selected by ``posting_valid``. The select
       and that register's fan-out lay on the bind's template write,
       the worst setup path at SS (+0.08 ps in r19, -6.7 ps in r20).
     - minor
     - The bind matcher has its own way comparators on the key of its
       stage-1 register (specification, section 16.2).
     - ``make mutants`` (bench figures unchanged, survivors 29 and 96)
       and release run r21: setup +30.0 ps at SS, worst path now the
       bucket read through the bind's compare
       (runs/r21_release_1_2.rst)
   * - R24
     - A core reset of four or more ``clk`` cycles in the first cycles
       of a status exchange. The reset lowered the request after about
       2.35 ns, a ``ring_clk`` edge had already sampled it, and the core
       loaded a new held word at its next start while the ring was
       still loading ``status_q`` from the old one. STATUS could then
       read a word that the core never held.
     - serious
     - The core reset neither lowers the status request nor starts an
       exchange, and the ring reset holds the status acknowledge high
       (specification, section 12). The configuration direction was
       checked for the same cause: its next held word needs a whole
       write frame after the ring reset.
     - ``make ring-status-test`` (tests/cases/ring_status_reset_tb.sv,
       in ``make infra-test`` and CI): 2,800 trials of ring phase,
       reset length and reset start. It failed on the earlier RTL
       (1,584 errors) and passes on the mended one (0 errors); the
       locked bench passes unchanged
   * - R25
     - Shift mode held ``scan_en`` at 1 by case analysis and applied the
       clock-crossing bound between ``clk`` and ``ring_clk``. The two
       links through the lockup latches (chain 4 in r21) were never
       checked for hold, their setup was judged against 1.176 ns, and
       no path from ``scan_en`` was timed in any mode.
     - minor
     - In shift the crossing bound starts at the six handshake
       registers, and ``scan_en`` is an input with the 4 ns shift
       budget (specification, section 11).
     - Runs r22 and r23 (runs/r22_status_and_shift_checks.rst): both
       links and ``scan_en`` timed in shift at every corner by the
       sign-off command, and ``make shift-report`` before and after.
       r22 missed hold from ``scan_en`` by 25.4 ps, which the flow's
       hold bound on ``scan_en`` mended in r23. The release run of
       1.2.1, r25 (runs/r24_release_1_2_1_eco.rst), times them the
       same way on release 1.2.1's layout
