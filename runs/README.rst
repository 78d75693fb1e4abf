.. ======================================================================
.. README.rst    Run table of tme
.. ======================================================================

Runs
====

Each run that decided something has a record in this folder. The table
below gives the stage each run reached and its figures at the slow
corner in func mode. Placement figures are with ideal clocks, before
the clock tree, and rest on the typical-only SRAM views with a 10%
derate. A dash means the stage did not produce the figure.

.. table:: Runs

   ===  =======  ==========  ========  ==========  =========  ========  ======  ==========  ======
   Run  Commit   Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC     Area (um2)  Cells
   ===  =======  ==========  ========  ==========  =========  ========  ======  ==========  ======
   r01  f7d4ece  synthesis   --        --          --         --        --      18,614      65,462
   r01  f7d4ece  synthesis   --        --          --         --        --      17,517      56,842
   r02  3ba0415  synthesis   --        --          --         --        --      --          52,169
   r03  3ba0415  placement   -242.3    -130,737    -0.2       --        --      --          58,421
   r04  c2c68e2  placement   +18.4     0           -0.3       0         --      18,241      53,204
   r05  c2c68e2  global rte  -6.1      -6.5        +20.0      0         --      --          61,591
   r06  c2c68e2  det. route  --        --          --         0         --      --          --
   r07  bae5bb5  det. route  +0.5      0           --         0         --      --          --
   r08  f2ab59b  GDS         -38.8     -597        +8.8       0         0       18,936      60,340
   r09  ee8391f  GDS, ECO    -2.0      -3.4        +11.3      0         19,215  18,931      60,283
   r10  4fbdcf4  r09 route   --        --          --         --        --      --          --
   r11  (tree)   ECO route   +21.35    0           +5.45      0         --      --          62,120
   r12  e60cbe7  GDS         +2.9      0           +6.2       0         0       18,531      56,313
   r13  2601a14  GDS         +15.9     0           +3.8       0         0       18,558      56,470
   r14  a5dff86  GDS         +15.9     0           +3.8       0         0       18,558      56,470
   r15  (tree)   ECO 1.1     +12.0     0           +3.9       --        10      18,558      56,472
   r16  a355935  GDS         +15.9     0           +3.8       0         0       18,558      56,470
   r16  a355935  ECO 1.1     +12.0     0           +3.9       --        10      18,558      56,472
   r17  (tree)   ECO trial   -302.4    --          --         --        0       --          --
   r17  96498bf  GDS         +15.9     0           +3.8       0         0       18,558      56,470
   r17  96498bf  ECO 1.1     +11.95    0           +3.9       --        0       18,558      56,472
   r18  3f4380f  tree        --        --          +11.7      --        --      --          --
   r19  9346936  GDS         +0.08     0           +1.9       0         0       18,426      55,359
   r20  eb37cb4  GDS (dev)   -6.7      -13.0       +5.3       0         --      --          --
   r21  06d682c  GDS         +30.0     0           +6.6       0         0       18,505      55,711
   r22  a591e70  GDS         +30.3     0           -25.2      0         0       18,424      55,085
   r23  e32fe00  GDS         +28.4     0           +6.8       0         0       18,424      55,087
   r24  c97f8a4  GDS, ECO    +21.9     0           +7.2       0         0       18,505      55,714
   r25  b7e8f67  GDS, ECO    +21.9     0           +7.2       0         0       18,505      55,714
   ===  =======  ==========  ========  ==========  =========  ========  ======  ==========  ======

Area is the design area of the flow's report, macros included (from
r08 on, the cell and macro area of the sign-off command). Cells
are synthesized cells at synthesis and placed instances without taps
at placement, except r03, whose count includes taps. Hold is the worst
hold slack at the fast corner. Overflow is the global router's total
overflow. The second r01 row is the same commit with
``WILDCARD_ENTRIES`` at 8.

Records:

* r01_first_synthesis.rst: the first count and the wildcard depth
* r02_area.rst: shared datapaths
* r03_first_placement.rst: the first placement and the completion path
* r04_placed_timing.rst: placement with the completion path shortened
* r05_clock_tree.rst: the first clock tree and global route
* r06_first_route.rst: the first detailed route, stopped at SRAM pins
* r07_route_off_track.rst: the second, stopped at the same pins, and
  their offset from the M4 tracks
* r08_first_signoff.rst: the first routed design, GDS and full sign-off
* r09_release_run.rst: make signoff from a clean checkout, with the
  ECO on the routed database and the wider M8 and M9 straps
* r10_route_integrity.rst: r09's route judged again before and after an
  extraction alone, which drops the router's patches
* r11_margins_and_eco.rst: the derived repair margins through detailed
  route, and the ECO's route of only its changed nets, stopped
* r12_release_run.rst: the release run, three ECO routes that failed,
  and sign-off of the flow's own route
* r13_slew_and_outline.rst: slew at its cause, the 54% outline, the
  ECO's route session measured on r12, and every check of the command
  passing
* r14_release_run.rst: the release run, make signoff from a clean
  checkout of ``a5dff86``, the same layout as r13
* r15_eco_revision_1_1.rst: the ECO stage of revision 1.1 on r14's
  final database, with the cone searches, routes and remedies that
  failed
* r16_release_1_1.rst: the release run of 1.0 and 1.1, make signoff in
  a clone whose 1.0 stages were built from a clean checkout
* r17_release_1_1_mended.rst: the corner-spacing markers of the ECO
  route at their cause, the slack-aware cone trial that was dropped,
  and the release run of 1.0 and 1.1 in r16's clone
* r18_scan_hold_diagnosis.rst: hold buffers on scan links by cause on a
  first tree of revision 1.1, and the chains stitched along the tree
* r19_release_1_2.rst: the first release run of 1.2, make signoff from
  a fresh clone of ``9346936``, failed on two goals
* r20_input_hold_margin.rst: the input hold margin on a development
  route, which met the hold goal and missed setup on the template write
* r21_release_1_2.rst: the bind's own way comparators and the 50 ps
  setup margin, and the release run of 1.2, make signoff from a fresh
  clone of ``06d682c``: SIGNOFF PASS, capture-drop bound missed
* r22_status_and_shift_checks.rst: the status crossing mend and the
  shift checks, r22 (fresh clone of ``a591e70``, SIGNOFF FAIL on hold
  of ``scan_en`` in shift and on utilisation) and r23 (fresh clone of
  ``740fd2a``, brought to ``e32fe00`` after its route: SIGNOFF OPEN,
  utilisation)

* r24_release_1_2_1_eco.rst: release 1.2.1 as an ECO of the status
  mend on the layout of release 1.2's RTL, r24 (development run, the
  base from a clone of ``502d1bf`` with ``06d682c``'s ``tme_ring.sv``,
  the ECO stage and sign-off at ``c97f8a4``) and r25 (release run,
  fresh clone of ``b7e8f67``)

signoff.csv holds the main figures of r25, written by its ``--record``
run; the record check holds later runs to them. The rows of
``tme_eco1`` (release 1.1, r17) were dropped with that configuration
and stand at commit ``96498bf``'s successors. The ECO rows of release 1.1
give no overflow, since the ECO stage has no global route of the whole
block, and those of r24 and r25 give the base's; r15 ran in a development build with the scripts of ``a355935``
as they were written.

The RTL was frozen at commit ``c2c68e2`` from r08 on. After it, an RTL
change needs a reason from a report, a review or a failing test, named
in its commit. Four such changes followed: ``20d3f62`` and
``851968d`` in r12 (the posting unit's worst paths of r08 and r09, and
the ``rtl`` check's report of r09), ``38ce54d`` for release 1.2,
which gives the bind matcher its own way comparators (the worst setup
path at SS of r19 and r20, specification section 16.2), and
``a591e70`` for release 1.2.1, which keeps the status request through a
core reset (the failing test ``make ring-status-test``, specification
section 12).

r05's cell count is after the tree, without taps. r18's hold is the
flow's estimate after the tree's repair, before routing. r11 ran in a work
tree at ``4fbdcf4`` with the changes of ``20d3f62`` to ``3c19f60``
uncommitted; its WNS and hold are the extraction of the flow's route
before the ECO, and its cell count is the global route's instance
count.
