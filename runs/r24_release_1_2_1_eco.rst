.. ======================================================================
.. r24_release_1_2_1_eco.rst    Release 1.2.1 as an ECO on release 1.2's layout
.. ======================================================================

r24 and r25: release 1.2.1 as an ECO
====================================

Cause
-----

Run r23 laid out release 1.2.1 from a new flat synthesis of the mended
RTL and missed the utilisation goal (53.41% against 53.5 to 54.5%),
which release 1.2 had met (r21, 53.64%). The RTL change of
``tme_ring.sv`` is a few gates, but the flat synthesis maps the whole
block anew: 54,118 cells and 17,224.15 um2 against 54,483 and
17,253.61 um2 for release 1.2's RTL (the flow's synthesis reports of
r24), spread over many cell types, and after the flow the cell area was
7,526.8 um2 against r21's 7,607.6 um2 in the same outline.

Release 1.2.1 therefore keeps release 1.2's netlist and carries the
status mend into its layout with the ECO stage (specification, section
20), as follows:

* ``b3beef8``: the checkout keeps release 1.2.1's RTL, and
  ``eco/ring_status.patch`` holds the change from release 1.2
  (``06d682c`` to ``a591e70``, ``tme_ring.sv`` only). While eco/ holds
  patches, the flow lays out a copy of ``rtl/`` with the patches
  applied in reverse (the base), and the ECO stage carries the change
  into the base's final database as the flow variant ``eco2``, which
  ``make signoff``, the own checks and the hand-off read.
* ``c97f8a4``: ``signoff/tme.toml`` signs off ``eco2``, with the
  ``[frozen]`` table from the base and the patch size of r24 as goals.
* ``b7e8f67``: a rule for the base's synthesized netlist, which the
  first start of r25 lacked, and the utilisation row out of
  ``signoff/pending``.

The constraints are those of r23 (``740fd2a``), so the base's hold
repair sees the bound on ``scan_en`` that r22 lacked.

r24: development run
--------------------

A clone of ``b3beef8``'s parent with ``rtl/tme_ring.sv`` of ``06d682c``
ran ``make gds`` at eight threads (05:31 to 06:43), and was then brought
to ``b3beef8`` and ``c97f8a4``, with the RTL file restored; the
synthesis of the base was not repeated, since the copy's checksum
stands for it. Checks made on the way:

* Synthesis of the base: 17,253.61 um2, r21's area. A second synthesis
  of the same files from a copy in another folder (the path that the
  base copy has) gave the same netlist, line for line, once the ``src``
  attributes, which name the files, were left out.
* Global route: cell area 7,607.8 um2 (``signoff run --only placement
  -D flow_variant=base -D stage=5_1_grt``); r21's final was 7,607.6.
* The tree's hold repair inserted 359 buffers; the Vt swap stage found
  no pin within 3% of the slew limit and swapped nothing.
* The chain description traced from the ECO's final database equals
  that of release 1.2 (``handoff/tme_scan_chains.txt`` at ``dfb8ff7``,
  traced from r21): both lockup latches are in chain 4.

The ECO stage (``make eco-gds``, 06:44 to 06:55, eight threads):

.. code-block:: text

   eco_cones: worst setup slack 21.91 ps; every net may be reused
   eco_cones: 27181 endpoints, 2 changed
     changed u_ring.status_ack_q/D
     changed u_ring.status_req_q/D
   eco_cones: 2 new cells, 5 reused nets
     new NAND2x1_ASAP7_75t_R _94080_
     new OA21x2_ASAP7_75t_R _94070_
     reuse _07712_ <- inst u_ring.u_status_ack_sync.q$_DFF_P_ QN (787.84 ps)
     reuse _07714_ <- inst u_ring.u_status_req_sync.q$_DFF_P_ QN (4518.14 ps)
     reuse _21743_ <- inst _60412_ Y (784.15 ps)
     reuse _30127_ <- inst _53513_ Y (197.83 ps)
     reuse u_ring.status_req_q <- inst _52461_ Y (1037.74 ps)
   eco patch: 2 cells and 2 nets added
   eco patch: 1 dead gates removed
   eco patch: removed _94788_ AND2x2_ASAP7_75t_R
   eco patch: 10 nets to route
   (equivalence of the patched netlist to the checkout's synthesis: equiv PASS)
   eco route: 0 held nets over new pins routed again
   eco route: 56745 nets held as 1232412 special shapes, 98059 of them patch rectangles
   eco route: 0 violations after detailed routing
   round 1: eco route check: 2 markers on routed nets found in two of three tilings (63 markers in all)
   round 1: eco corner fix: 2 patches (0 gap fills), 0 markers without one
   round 2: eco route check: 0 markers on routed nets found in two of three tilings (57 markers in all)
   eco route check: 0 markers on routed nets found in two of three tilings (57 markers in all)

The sign-off of r24 (``signoff run signoff/tme.toml -j 6``, at
``c97f8a4``) passed every check but two:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 119 s
   PASS  slack        84 of 84 items passed, 429 s
   FAIL  goals        16 of 17 items passed, 0 s
         fail pending/utilisation_pct*: nothing fails under the pending row tme:goals:utilisation_pct*: remove the row
   FAIL  record       23 of 24 items passed, 0 s
         fail excepted_endpoints: 15252, recorded as 15248 (within 0.02)
   SIGNOFF FAIL tme (not signed off): 28 passed; failed: goals, record

Utilisation read 53.643%. The pending row went in ``b7e8f67``. The
record compares with runs/signoff.csv of r23, whose layout differs; the
release run renews it with ``--record``.

r25: release run
----------------

The first start, a fresh clone of ``c97f8a4``, stopped at once on the
missing rule for the base's synthesized netlist (``make: *** No rule to
make target .../base/1_2_yosys.v``), after the ECO's synthesis and
before any layout. A fresh clone of ``b7e8f67`` then ran ``make signoff
SIGNOFF_RECORD=--record`` into an empty build folder, at eight threads,
from 07:16; nothing in the clone changed during the run. The base
reached GDS at 08:34 and the ECO stage and the sign-off followed.

Every database of r25, from ``1_synth.odb`` to the base's
``6_final.odb`` and the ECO's ``5_4_patched.odb``, ``5_route.odb`` and
``6_final.odb``, has the checksum of r24's, and the ECO stage printed
the same lines. The placed picture drawn from r25's placement (``make
picture``) is byte for byte the committed one of r21.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 138 s
   PASS  electrical   25 of 25 items passed, 246 s
   PASS  slack        84 of 84 items passed, 249 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check then passed on the ECO's final netlist and database,
and make ended without an error, each fault run failing as it must:
the scan shift through all sixteen chains, the four-state run, the SLVT
share (9.20%), the power pair (the workload, 62.13 mW, stays heavier
than BIST, 61.13 mW), the test loads (every figure computed) and the
hold-buffer counts (96 on scan links, 479 in all; r21 had 96 and 477,
and the base's hold repair added buffers on the ``scan_en`` branches).
The run took 122 minutes: 78 to the base's GDS, 11 for the ECO stage,
15 for the sign-off and 25 for the own checks.

.. code-block:: text

   shift_worst       10.099 mW (pattern 4), 0.314% (pattern 3)
   capture_worst     61.135 mW (pattern 2), 1.713% (pattern 2)
   capture_mean      54.164 mW, 1.434%
   capture_bound     115.081 mW, 4.213% (pattern 4), above the limit of 2.4% at the load

Before and after
----------------

r23 is the first layout of release 1.2.1 (a new synthesis of the
mended RTL); r25 is the release. Both carry the same constraints.
``make shift-report`` timed r25's final database with the sign-off
extraction:

.. code-block:: text

   make shift-report (r25, constraints of b7e8f67)
   shift SS link scan_lockup_4_0    setup   4350.6 ps  u_ring.ring_out_valid$_SDFF_PP0_/SI
   shift SS link scan_lockup_4_0    hold    5251.6 ps
   shift SS link scan_lockup_4_1    setup   4762.2 ps  u_complete.g_entry[14].pointer[0]$_DFF_P_/SI
   shift SS link scan_lockup_4_1    hold    4841.3 ps
   shift SS scan_en setup   2707.8 ps  u_egress.dma_queue[478]$_DFFE_PP_/SE  arrival 7205.9 required 9913.7
   shift SS scan_en hold     142.4 ps  u_template.free_count[0]$_SDFF_PP0_/SE
   shift FF link scan_lockup_4_0    setup   4516.3 ps
   shift FF link scan_lockup_4_0    hold    5125.3 ps
   shift FF link scan_lockup_4_1    setup   4742.9 ps
   shift FF link scan_lockup_4_1    hold    4899.7 ps
   shift FF scan_en setup   3895.6 ps
   shift FF scan_en hold      60.8 ps  u_template.free_count[0]$_SDFF_PP0_/SE

   make shift-report (r25, constraints of 06d682c, release 1.2)
   shift SS link scan_lockup_4_0    setup   1075.9 ps   (against 1.176 ns)
   shift FF link scan_lockup_4_0    setup   1122.6 ps
   link scan_lockup_4_1 setup, links hold, scan_en setup and hold: not timed at SS or FF

.. table:: r23 and release 1.2.1 (r25)

   ===============================  ===============  ===============
   Figure                           r23              1.2.1 (r25)
   ===============================  ===============  ===============
   Sign-off                         SIGNOFF OPEN,    SIGNOFF PASS,
                                    utilisation      29
   Utilisation                      53.41%, missed   53.64%
   Setup, SS / TT / FF (ps)         +28.4 / +166.6   +21.9 / +169.9
                                    / +225.9         / +227.5
   Hold, SS / TT / FF (ps)          +23.4 / +18.6 /  +19.7 / +17.1 /
                                    +6.8             +7.2
   Links in shift, setup / hold     +4,341.7 /       +4,350.6 /
   (ps, worst at SS)                +4,800.8         +4,841.3
   Links in shift, setup / hold     +4,493.4 /       +4,516.3 /
   (ps, worst at FF)                +4,864.4         +4,899.7
   scan_en in shift, setup at SS    +2,521.4,        +2,707.8,
   (ps), worst pin                  dma_held[114]    dma_queue[478]
   scan_en in shift, hold at SS /   +135.9 / +57.9,  +142.4 / +60.8,
   FF (ps), worst pin               free_count[2]    free_count[0]
   Synthesized cells                54,106           54,106 (checkout;
                                                     the layout holds
                                                     1.2's netlist)
   Placed cells                     55,087           55,714
   Cells added, removed, moved      (new layout)     2, 1, 0
   Workload power, IR drop          62.17 mW, 1.41%  62.13 mW, 1.48%
   Clock skew, latency (SS)         56.6, 278.2 ps   45.3, 277.7 ps
   Hold buffers, scan / all         95 / 515         96 / 479
   SLVT share                       10.18%           9.20%
   Capture, worst of 16 / bound     1.720% / 3.072%  1.713% / 4.213%
   Gather path at SS                not run          +59.5 ps
   ===============================  ===============  ===============

The worst setup path is again release 1.2's, ``u_bucket1.u_macro/rd_out[236]``
to ``u_template0.u_macro/wd_in[36]``, with 8.1 ps less than r21's
+30.0 ps: the base's hold repair, which now also delays the ``scan_en``
branches, and the route after it are not r21's. The ECO's two gates lie
on no path within 197 ps of the worst. The hold of r25 at FF, +7.2 ps,
is in shift, capture and bist, from ``u_mbist.seq256_addr[7]`` into the
typical-only view of ``u_counter3``. The link from ``scan_lockup_4_1``
leaves the ``ring_clk`` flops for ``u_complete``; under release 1.2's
constraints that link was not timed at all.

The gap that the integration notes (section 8.1) give the tester
between the ``scan_en`` edge and the first at-speed pulse stays 3.5 ns:
r25's path needs 10 ns less the 4 ns budget less 2.71 ns of slack,
3.29 ns.

The capture-pulse drop bound stays over the block's 2.4%, as in r21
(``capture_bound`` in ``signoff/pending``); its cause in the grid was
not traced.

``signoff run signoff/tme.toml -j 6 --release`` on the same build gave
``SIGNOFF PASS tme: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with ``record`` 24 of 24 against the runs/signoff.csv that
r25's ``--record`` had written.

``make handoff HANDOFF_SOURCE=<r25's eco2 results>``, run from the
development checkout with the chain description traced from r24 (equal
to release 1.2's), built the 15 views with 119 ``pass`` lines and no
line starting ``FAIL``; the committed chain description equals the trace
of r25's final database.

``make picture-routed`` drew doc/images/tme_routed.png from r25's final
database.
