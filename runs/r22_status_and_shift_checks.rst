.. ======================================================================
.. r22_status_and_shift_checks.rst    Status crossing mend and shift checks
.. ======================================================================

r22 and r23: status crossing and shift checks
=============================================

Three changes to release 1.2, laid out once:

* ``a591e70``, RTL: the core reset no longer lowers ``status_req_q``,
  and the ring reset holds ``status_ack_q`` high (specification,
  section 12). Before, a core reset of four or more ``clk`` cycles
  could cut short a status request that a ``ring_clk`` edge had already
  sampled, and the next start reloaded ``status_hold_q`` while the ring
  was loading ``status_q`` from it. ``make ring-status-test``
  (tests/cases/ring_status_reset_tb.sv) sweeps ring phase, reset length
  and reset start over 2,800 trials: 1,584 errors on the RTL of
  ``f6144ca``, none on ``a591e70``. The locked bench gave the same
  figures, and ``make mutants`` the same survivors (29 and 96). The
  configuration direction was checked for the same cause. Its request
  is still cleared by the ring reset, but the next held word waits for
  a whole write frame after the release, more than five ring cycles,
  while the core loads within three core cycles of its first sample.
* ``a591e70``, constraints: in shift, ``scan_en`` has no case value and
  takes the 4 ns shift budget, and the ``clk``/``ring_clk`` crossing
  bound starts at the six handshake registers only, so the two links
  through the lockup latches are timed as paths of one clock. The other
  modes keep the bound on both clocks whole, because the scan flops'
  SI check has an arc without a condition.
* ``740fd2a``, flow constraints: a hold bound alone on ``scan_en``
  (below).

r22: hold of scan_en in shift
-----------------------------

A fresh clone of ``a591e70`` ran ``make signoff
SIGNOFF_RECORD=--record`` into an empty build folder (23:29 to 01:03
for the sign-off). The new checks failed at once:

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 365 s
         fail hold/shift/SS: -0.025417 ns (at least 0), scan_en to u_template.free_count[2]$_SDFF_PP0_/SE; 5 of 24899 endpoints miss, by 0.04937 ns in all
   FAIL  goals        9 of 11 items passed, 0 s
         fail utilisation_pct/min: 53.41 (at least 53.5)
         fail hold_slack_ns: -0.025417 (at least 0.0033)
   SIGNOFF FAIL tme (not signed off): 26 passed; failed: slack, goals

The five endpoints hang directly on the port's buffer (``input328``,
eight loads). The port's edge reaches them about 40 ps after the mean
clock arrival that the budget counts from, while their own leaf is
clocked 53 ps after it. The flow had left ``scan_en`` without any
constraint, so its hold repair never saw them. Flow mode now gives
``scan_en`` a minimum input delay alone (the -10 ps of every flow
input, ``740fd2a``), which lets hold repair delay those branches and
still leaves the tree without a setup bound at the core period.

The utilisation miss comes from synthesis. The RTL change of
``tme_ring`` is a few gates, but the flat synthesis maps the whole
block again: 54,106 cells and 17,224.1 um2 against 54,471 and
17,253.6 um2 for ``06d682c`` (both from the flow's synthesis report,
the second rebuilt for this comparison). The difference is spread over
many cell types (873 fewer AND3x1, 407 more NAND2x1, and so on), and
after the flow the cell area is 7,526.8 um2 against r21's 7,607.6 um2.
The outline is frozen for release 1.2, so the utilisation goal has no
lever left in the layout.

r22's own checks were stopped before they ended, and its build folder
was partly overwritten afterwards by a report target that rebuilt the
flow from newer sources (mended in ``b71081a``), so none of its own
check figures is used. Its sign-off report was written before that.

Shift checks on r22's database, before and after
------------------------------------------------

``make shift-report`` timed r22's final database with the sign-off
extraction, once with the constraints of ``f6144ca`` and once with those
of ``a591e70``:

.. code-block:: text

   before (f6144ca constraints)
   shift SS link scan_lockup_1_0    setup   1093.3 ps  u_ring.ring_out_valid$_SDFF_PP0_/SI  arrival 64.4 required 1157.8
   shift SS link scan_lockup_1_0    hold  not timed
   shift SS link scan_lockup_1_1    setup   1092.3 ps  u_ring.hash_seed[4]$_SDFFE_PP0P_/SI  arrival 65.3 required 1157.7
   shift SS link scan_lockup_1_1    hold  not timed
   shift SS scan_en setup not timed
   shift SS scan_en hold  not timed

   after (a591e70 constraints)
   shift SS link scan_lockup_1_0    setup   4341.9 ps  u_ring.ring_out_valid$_SDFF_PP0_/SI
   shift SS link scan_lockup_1_0    hold    5263.5 ps
   shift SS link scan_lockup_1_1    setup   4806.0 ps  u_ring.hash_seed[4]$_SDFFE_PP0P_/SI
   shift SS link scan_lockup_1_1    hold    4801.1 ps
   shift SS scan_en setup   2699.6 ps  u_egress.dma_held[114]$_DFFE_PP_/SE  arrival 7215.0 required 9914.6
   shift SS scan_en hold     -25.4 ps  u_template.free_count[2]$_SDFF_PP0_/SE

At FF the links read +1130.4 and +1129.9 ps of setup before (hold not
timed), and +4493.6 / +5145.0 and +4774.9 / +4864.5 ps of setup / hold
after; ``scan_en`` +3829.3 ps of setup and -25.2 ps of hold after. Each
link leaves its lockup latch half a period after the launching edge,
so both have about 5 ns of hold and 4.3 to 4.8 ns of setup once timed
as one clock. The ``scan_en`` tree, which no bound had shaped, takes
about 2.95 ns at SS from the port to the farthest enable pin.

r23: release run
----------------

A fresh clone of ``740fd2a`` ran ``make signoff
SIGNOFF_RECORD=--record`` into an empty build folder from 01:04. Three
things happened on the way, none of which changed a stage's inputs:

* At 01:31 a report target run from the development checkout against
  r22's build folder (the fault mended in ``b71081a``) rebuilt r22's
  flow and started a second detailed route beside r23's. The kernel
  killed r23's router for memory at 01:55 (``Command terminated by
  signal 9``, peak 25.4 GB). The stray run was stopped, and ``make
  signoff`` resumed from r23's global-route database, which was
  unchanged, at eight threads as before.
* The sign-off of that route (03:15) met setup and hold in every mode
  but failed ``electrical`` and ``goals``:

  .. code-block:: text

     FAIL  electrical   21 of 25 items passed, 278 s
           fail slew/func/FF: 7 pins over; worst _83874_/A 0.3217 ns (at most 0.32), _83875_/A1 0.3216 ns (at most 0.32)
     FAIL  goals        10 of 11 items passed, 0 s
           fail utilisation_pct/min: 53.411 (at least 53.5)

  The seven pins are loads of ``net10283``, 103 loads on
  ``place10284`` (BUFx10_ASAP7_75t_L) in the completion unit. The new
  stage ``5_4_swap`` (``591b0d9``, ``e32fe00``) reads the routed
  database with the flow's own extraction, which gave the same seven
  pins, and gives the driver of each net with a pin within 3% of the
  limit the SLVT flavour of its size. It swapped that one buffer, after
  which no pin was over; the DEF of the swapped database differs from
  the route's in that one master only. The first version of the stage
  extracted and wrote the database in one session, which dropped the
  router's patches (``lvs``: 8 M2 shapes of the database missing from
  the GDS); ``e32fe00`` extracts in a session of its own, as the ECO
  stage does.
* The utilisation row ``tme:goals:utilisation_pct*`` went into
  ``signoff/pending`` (``3b53d3e``).

The clone was brought to ``e32fe00`` with ``git pull`` and ``make
signoff SIGNOFF_RECORD=--record`` resumed at the swap stage. A fresh
clone of ``e32fe00`` builds the same stages from the same inputs: the
commits after ``740fd2a`` change only the report targets, the swap
stage, the pending list and documents.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 449 s
   PASS  electrical   25 of 25 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  drc          3 of 3 items passed, 1013 s
   OPEN  goals        10 of 11 items passed, 0 s
         fail utilisation_pct/min: 53.411 (at least 53.5) [open: ...]
   SIGNOFF OPEN tme (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check then passed on the final netlist (make status 0), each
fault run failing as it must: the scan shift through all sixteen chains
(478 to 479 flops, no wrong bit), the four-state run, the SLVT share
(10.18%), the power pair (the workload, 62.17 mW, stays heavier than
BIST, 60.89 mW), the test loads (every figure computed) and the
hold-buffer counts (95 on scan links, 515 in all).

.. code-block:: text

   shift_worst       9.962 mW (pattern 4), 0.243% (pattern 1)
   capture_worst     62.388 mW (pattern 2), 1.720% (pattern 10)
   capture_mean      54.124 mW, 1.299%
   capture_bound     114.831 mW, 3.072% (pattern 1), above the limit of 2.4% at the load

The capture bound stays over 2.4% (r21: 4.215%), and its cause was not
traced in this run either.

Timing
------

Setup is +28.4 ps at SS (+166.6 ps at TT, +225.9 ps at FF), from
``u_map_cache.update_op[0]`` to ``u_complete.update_pointer[2]``. Hold
is +23.4 ps at SS (``scan_in[0]`` to ``u_post.list_entry[390]``),
+18.6 ps at TT and +6.8 ps at FF (shift, ``u_mbist.seq256_addr[6]`` to
``u_counter0.u_macro``). The hold bound of the flow on ``scan_en``
added two buffers (55,087 placed cells against r22's 55,085), and the
worst ``scan_en`` hold in shift went from -25.4 to +135.9 ps at SS.

.. code-block:: text

   make shift-report (r23, constraints of e32fe00)
   shift SS link scan_lockup_1_0    setup   4341.7 ps  u_ring.ring_out_valid$_SDFF_PP0_/SI
   shift SS link scan_lockup_1_0    hold    5263.6 ps
   shift SS link scan_lockup_1_1    setup   4806.2 ps  u_ring.hash_seed[4]$_SDFFE_PP0P_/SI
   shift SS link scan_lockup_1_1    hold    4800.8 ps
   shift SS scan_en setup   2521.4 ps  u_egress.dma_held[114]$_DFFE_PP_/SE  arrival 7393.3 required 9914.7
   shift SS scan_en hold     135.9 ps  u_template.free_count[2]$_SDFF_PP0_/SE
   shift FF link scan_lockup_1_0    setup   4493.4 ps
   shift FF link scan_lockup_1_0    hold    5145.1 ps
   shift FF link scan_lockup_1_1    setup   4774.9 ps
   shift FF link scan_lockup_1_1    hold    4864.4 ps
   shift FF scan_en setup   3729.4 ps
   shift FF scan_en hold      57.9 ps

   make shift-report (r23, constraints of f6144ca)
   shift SS link scan_lockup_1_0    setup   1093.5 ps   (against 1.176 ns)
   shift SS link scan_lockup_1_1    setup   1092.4 ps
   shift FF link scan_lockup_1_0    setup   1130.5 ps
   shift FF link scan_lockup_1_1    setup   1129.9 ps
   links hold, scan_en setup and hold: not timed at SS or FF

The gap that the integration notes (section 8.1) give the tester
between the ``scan_en`` edge and the first at-speed pulse, 3.5 ns,
is 10 ns less the 4 ns budget less the 2.52 ns of slack at SS.

.. table:: Release 1.2 (r21) and release 1.2.1 (r23)

   ===============================  ===============  ===============
   Figure                           1.2 (r21)        1.2.1 (r23)
   ===============================  ===============  ===============
   Setup, SS / TT / FF (ps)         +30.0 / +170.3   +28.4 / +166.6
                                    / +227.2         / +225.9
   Hold, SS / TT / FF (ps)          +20.5 / +17.9 /  +23.4 / +18.6 /
                                    +6.6             +6.8
   Links in shift, setup / hold     vs 1.176 ns /    +4,341.7 /
   (ps, SS)                         not timed        +4,800.8
   scan_en in shift, setup / hold   not timed        +2,521.4 (SS) /
   (ps)                                              +57.9 (FF)
   Synthesized cells                54,471           54,106
   Placed cells                     55,711           55,087
   Utilisation                      53.64%           53.41%, missed
   Workload power, IR drop          62.13 mW, 1.48%  62.17 mW, 1.41%
   Clock skew, latency (SS)         45.1, 277.9 ps   56.6, 278.2 ps
   Hold buffers, scan / all         96 / 477         95 / 515
   SLVT share                       9.20%            10.18%
   Capture, worst of 16 / bound     1.714% / 4.215%  1.720% / 3.072%
   ===============================  ===============  ===============

Not run on r23: ``make gather-report``.

``signoff run signoff/tme.toml --release`` on the same build gave
``SIGNOFF FAIL tme: 28 passed; failed: goals`` with ``record`` 24 of 24:
the release bars admit no pending row, so the utilisation miss fails
there.
