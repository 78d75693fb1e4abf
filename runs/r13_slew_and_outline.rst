.. ======================================================================
.. r13_slew_and_outline.rst    Slew at its cause, 54% outline, no ECO
.. ======================================================================

r13: slew at its cause, the 54% outline, and the ECO route measured
===================================================================

r12 left two items open: 21 pins over the 0.32 ns slew limit at SS (49
over the three corners), and 53.34% utilisation against the 54% of the
requirements. r13 took both at their cause. A clean clone of commit
``883d63d`` ran ``make grt`` at eight threads. Commit ``2601a14`` (only
``TME_ECO`` and comments in ``flow/flow.mk``) was then pulled into the
clone, before detailed routing, and ``make signoff
SIGNOFF_RECORD=--record`` ran from there. No stage input changed
between the two commits.

Causes and changes
------------------

.. code-block:: text

   r12 5_global_route.rpt (after repair_design):
     scan_out_buf_14/Y     320.00  357.08  -37.08 (VIOLATED)
     scan_out_buf_13/Y     320.00  343.41  -23.41 (VIOLATED)
   r12 sign-off, func SS:
     scan_out_buf_13/Y     0.320000  0.362389  -0.042389 (VIOLATED)
     u_complete.g_entry[24].pointer[2]$_DFF_P_/SE  0.320000  0.328501  -0.008501 (VIOLATED)
     place10297/A          0.320000  0.327076  -0.007076 (VIOLATED)

- The scan-out buffers stood at the last flop of their chain and drove
  up to 250 um of wire to the port on the south edge (chain 13: from
  (225.9, 130.7) to the port at x = 108 um). ``flow/scan_stitch.tcl``
  now puts each buffer at its port, so the long wire is an inner net.
  repair_design then put up to seven repeaters on it (chain 13), and
  the floorplan check's scan walk, which allowed six buffers per link,
  failed chains 9, 10, 13, 14 and 15 until it allowed 16 (commit
  ``0ef1e01``; CI's check, not part of ``make signoff``).
- The 47 other pins had passed the estimate after global route. Their
  extracted slew was up to 1.41 times the estimate (``_93758_/A2``:
  0.2318 ns estimated, 0.3270 ns extracted), read with
  ``estimate_parasitics -global_routing`` on r12's ``5_1_grt.odb``
  against r12's sign-off reports. ``SLEW_MARGIN = 30`` (1 - 1/1.41 =
  29%) applies to every repair_design of the flow. By the estimate,
  800 pins of r12 were above the resulting 0.224 ns target.
- The core is 4,218 sites (227.772 um) wide instead of 4,248, at the
  same 566 rows: 53.7% of r12's cells and macros, 1.4905:1. 563 rows
  at the old ratio failed the grid (``[ERROR PDN-0179] Unable to
  repair all channels``, a 0.39 um M5 channel above the bucket
  macros, which stand on a 2.16 um step). The bump feed points came
  out unchanged (``make bumps``).

ECO route, measured on r12
--------------------------

Before r13 routed, the ECO stage of ``883d63d`` ran on r12's routed
database: the repair in one session (``eco.tcl``: 61 buffers on 51 nets
and 13 resizes for slew, 16 resizes and 2 pin swaps for setup, 204
changed nets), then a route session of the changed nets
(``eco_route.tcl``) that keeps every other wire.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 2516.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 927.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_ingress.s1_desc\[107\]$_DFFE_PP_/D does not have access point
   eco route: the router stopped with DRT-1231

The session took 28 minutes at eight threads and 26 GB. flow.mk read
the pin from the log and started the second session, which was
stopped by hand so that r13 could route (one detailed route fits in
memory at a time). The same pin stopped r12's first ECO route. Since
each further session costs as much again, ``2601a14`` sets
``TME_ECO = 0``: the sign-off route is the flow's own, and the global
route's margins carry it. The session loop stays in the flow.

Figures
-------

.. code-block:: text

   5_1_grt   RSZ-0034 Found 58 slew violations (placement), 46 (global route)
             RSZ-0038 Inserted 148 buffers in 57 nets, 67 buffers in 41 nets
             RSZ-0032 Inserted 1768 hold buffers (tree), 104 (global route)
             globalroute__timing__setup__ws 40.128   hold__ws 12.0071
             globalroute__timing__drv__max_slew 0   utilization 0.53796
   5_2_route 44:57 at eight threads, peak 27.9 GB, Number of violations = 0
   6_report  finish__timing__setup__ws 15.9001   finish__timing__drv__max_slew 0

.. table:: r13 against r12 (sign-off figures; r12 from runs/r12_release_run.rst)

   ==============================  ==============  ==============
   Figure                          r12             r13
   ==============================  ==============  ==============
   Setup, SS (func/capture/bist)   +2.93 ps        +15.90 ps
   Setup, shift SS                 +258.8 ps       +286.2 ps
   Hold, worst corner              +6.2 ps (FF)    +3.3 ps (TT)
   Pins over the slew limit        21 SS, 4 TT,    0
                                   47 FF
   Utilisation                     53.34%          53.80%
   Die                             233.71 x        232.09 x
                                   157.14 um       157.14 um
   Placed cells                    56,313          56,470
   IR drop                         1.44%           1.57% (9.9 mV)
   Power, workload                 62.33 mW        62.36 mW
   Clock latency / skew            278.4 / 59.0    281.1 / 61.3 ps
   Router violations, deck         0, 0            0, 0
   ==============================  ==============  ==============

The global route reached its 40 ps setup margin and its 12 ps hold
margin; extraction took 24.2 ps of setup and 8.7 ps of hold from them,
inside both margins (specification section 16.1).

Sign-off
--------

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 438 s
           fail pending/*: nothing fails under the pending row tme:electrical: remove the row
   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/*: nothing fails under the pending row tme:goals: remove the row
   SIGNOFF FAIL tme (not signed off): 26 passed; failed: electrical, goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command passed; the run failed only because the
pending list of its commit still named the two items that it closed.
Commit ``a5dff86`` removed both rows. r13's build, judged again at that
commit, gave ``SIGNOFF PASS tme: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The clean-checkout run r14
(runs/r14_release_run.rst) built the same layout and passed too. r13's
own checks all passed (scan shift through all sixteen chains, four-state,
SLVT share, power pair, test power, each with its fault run), and
``make route-check-fault`` on its routed database confirmed 526,319
markers after extraction, the first run of that check at full size
(8 minutes at four threads).
