.. ======================================================================
.. r12_release_run.rst    Release run of tme 1.0
.. ======================================================================

r12: release run
================

A clean clone of commit ``0faf1a1`` ran ``make grt`` at eight threads,
and then ``make signoff SIGNOFF_RECORD=--record`` after each of the ECO
fixes below was pulled into it. Make rebuilt a stage only where its
inputs had changed. The commits after ``0faf1a1`` changed the ECO
stage, its route check, documents and own checks, and nothing read by
synthesis, floorplan, placement, the trees or global route. One of
them (``3ed0a5e``) added an ECO setting to ``flow/route.mk``, which the
route stage also lists as an input; the route stage's databases were
dated after it by hand instead of routing again, since none of its
settings had changed. The layout was therefore built by the stages of
``0faf1a1`` up to the flow's detailed route, and the final stages by
``e60cbe7``, which takes the flow's route without the ECO. The flow
runs at a fixed thread count and repeats exactly, so a clean run of
``e60cbe7`` should build the same stages; that run was not made.

Global route and detailed route
-------------------------------

.. code-block:: text

   5_1_grt   globalroute__timing__setup__ws 35.1987   hold__ws 12.0252   tns 0
             globalroute__design__instance__utilization 0.533383
   5_2_route 46 min at eight threads, no violation
   5_4_eco   eco: before repair
             tns max 0.00
             worst slack max 2.93
             worst slack min 6.25
             scan_out_buf_13/Y   320.00  362.39  -42.39 (VIOLATED)   (49 pins over)

The global route met the 12 ps hold margin and reached +35.2 ps of the
40 ps setup margin. The extracted route lost 32.3 ps of setup and
5.8 ps of hold against it, inside the margins of specification section
16.1.

ECO
---

The ECO repaired slew with 61 buffers on 51 nets and 13 resized cells,
and setup with 16 resized cells and 2 pin swaps, to an estimate of
+32.9 ps; no hold repair was needed. Three routes of these changes were
tried.

.. table:: ECO routes of r12

   ==========================  ===============  ==================================
   Route                       Commit           Result
   ==========================  ===============  ==================================
   Every signal wire again     ``17f7af0``      clean; setup -11.45 ps, 2 pins at
                                                0.3546 ns slew
   Changed nets, patches kept  ``3ed0a5e``      DRT-1231 in the third pass on
                                                ``u_ingress.s1_desc[107]``
   Changed nets and those of   ``08b1f8a``      DRT-1231 in the third pass on
   cells within 2 um                            ``u_complete.g_entry[119]``;
                                                its full reroute stalled at
                                                1,636 violations
   ==========================  ===============  ==================================

The first ECO session extracted the routed database in memory before
the repair, which drops the router's patches (r10). With only the
changed nets removed, the router then met every kept wire without its
patches (r11). The full reroute avoided that but moved every wire, and
the repair's 30 ps margin did not cover the change. ``eco_extract.tcl``
now extracts in a session of its own, so the kept wires keep their
patches. The route check of the full reroute read 660 markers, all
within 50 nm of the checker's tile edges, in 6 minutes.

The ECO's route therefore does not yet complete, and ``e60cbe7`` sets
``TME_ECO = 0``: the final stages take the flow's own route, which
meets setup and hold and leaves the slew misses open.

Sign-off
--------

.. code-block:: text

   PASS  slack       setup/func/SS 0.002925 ns, u_post.posting_valid to u_post.list_entry[609]
                     hold/func/FF 0.006248 ns, u_post.posting[83] to u_bucket1.u_macro/wd_in[210]
   OPEN  electrical  slew/func/SS: 21 pins over; worst scan_out_buf_13/Y 0.3624 ns
   FAIL  goals       utilisation_pct/min: 53.338 (at least 53.5)
   PASS  rtl         7 of 7 items passed
   SIGNOFF FAIL tme (not signed off): 22 passed; failed: routing, drc, lvs, slack, goals;
                     open: electrical

Routing, drc, lvs and slack failed only because the pending list still
named r09's misses ("nothing fails under the pending row"): the router
found 0 violations, the deck none beyond 71,893 stock markers, and LVS
and setup passed. The pending list was then cut to r12's open items
(commit ``4f4a75f``) and the same build judged again (below).

.. table:: r09 against r12

   ===========================  ==================  ==================
   Figure                       r09                 r12
   ===========================  ==================  ==================
   Setup WNS at SS              -1.98 ps            +2.93 ps
   Hold WNS (FF)                +11.3 ps            +6.2 ps
   Slew over 0.32 ns (SS)       2 pins              21 pins
   Router violations            31,324              0
   DRC violations               19,215              0
   LVS                          11 wires missing    pass
   RTL comparison               open                pass
   Static drop (workload)       1.44%               1.44% (9.1 mV)
   Power, workload / BIST       62.27 / 61.17 mW    62.33 / 61.06 mW
   Placed cells, utilization    60,283, 54.48%      56,313, 53.34%
   Hold buffers                 --                  1,935 (1,640 scan)
   ===========================  ==================  ==================

The own checks all passed, each with its fault run failing as it
should: the scan shift through all 16 chains, the four-state run, the
SLVT share, the power pair and the test power (shift 10.0 mW and 0.21%,
capture 49.7 mW and 1.18%, a BIST window 61.8 mW and 1.41%, all
weighted by macro accesses). The ECO's route check (``make
route-check-fault``) was not run on a database without patches at this
size; it was seen to fail on ORFS's gcd only.

Judged again and released
-------------------------

With the pending list of ``4f4a75f`` (r12's slew and utilisation rows
and the project's own rows), ``signoff run signoff/tme.toml`` on the
same build gave ``SIGNOFF OPEN tme (not signed off): 27 passed; open:
electrical, goals``, the record check passing on the recorded figures.
``make handoff-chains && make handoff`` then built and checked all 15
hand-off views from the final database in 13 minutes at four threads,
and the renewed chain description was committed. The release check is
given below.

.. code-block:: text

   signoff run signoff/tme.toml --release
   FAIL  electrical   13 of 25 items passed
   FAIL  goals        8 of 9 items passed
   SIGNOFF FAIL tme (not signed off): 27 passed; failed: electrical, goals

The release bars allow no open item, so the two pending rows fail
there. Release 1.0 goes out from this database, not signed off, with
both items in ``signoff/pending``.
