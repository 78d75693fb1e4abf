.. ======================================================================
.. r16_release_1_1.rst    Release run of tme 1.0 and 1.1
.. ======================================================================

r16: release run of 1.0 and 1.1
===============================

A clean clone of commit ``b2ab891`` built the 1.0 level to GDS with
``make gds`` at eight flow threads, into an empty build folder. The
clone was then moved to commit ``a355935``, which changes no input of
the 1.0 stages (flow settings, hooks, constraints and RTL are those of
``b2ab891``), and ran ``make signoff SIGNOFF_RECORD=--record`` once:
the ECO stage of revision 1.1 from scratch, then the sign-off and the
own checks of each revision. ``make eco-handoff`` ran beside the 1.0
sign-off, once the ECO's final database stood.

1.0 level
---------

The 1.0 databases are r14's:

.. code-block:: text

   md5 5_2_route.odb   6dc5f24e7d478c6021c104a406898ced   (r14 and r16)
   md5 6_final.def     5ff8a3c1b1c764ebad998d339a779b76   (r14 and r16)
   md5 6_final.v       1d0eefab8131c9606c0d022218980258   (r14 and r16)
   5_2_route Elapsed time: 40:23.17, peak 27.4 GB, Number of violations = 0

Two earlier attempts of the same build lost their detailed route to
the kernel's memory limit, while ECO work of r15 ran beside them
(runs/r15_eco_revision_1_1.rst); the third ran alone and is the one
above.

.. code-block:: text

   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS            (16 chains, 478 or 479 flops each)
   FOUR-STATE PASS
   pass  SLVT share 12.23% within 28%
   test=workload (IR)  62.359 mW     +test=bist  61.118 mW     pass  IR is judged at the heavier load
   shift: 10.165 mW and 0.240% stay below the heaviest mission load (61.885 mW, 1.479%)
   capture: 60.535 mW and 1.613% exceed the heaviest mission load (61.885 mW, 1.479%)
   signoff run signoff/tme.toml --release:
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r14's. Each fault run of the own checks failed as
it must.

ECO stage
---------

The stage ran from 15:43:13 to 15:58:11, 15 minutes at eight threads,
and gave r15's final result:

.. code-block:: text

   1_2_yosys                Elapsed time: 1:24.30
   eco_cones: 27181 endpoints, 4 changed
   eco_cones: 11 new cells, 21 reused nets
   PASS  equiv        6 of 6 items passed, 29 s          (patched database, before routing)
   eco route: 22 held nets over new pins routed again
   eco route: 57472 nets held as 1120689 special shapes
   eco route: 0 violations after detailed routing        real 5m4.265s
   eco_splice: 58 routed nets spliced into 57530
   eco route check: 27 of 500 markers in the area involve a changed net
   6_report                 Elapsed time: 4:29.78

Revision 1.1
------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed        (cells_added 11, cells_removed 9,
                                                  cells_resized 0, cells_moved 0, nets_rerouted 67)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        84 of 84 items passed
   OPEN  routing      4 of 6 items passed
         fail rules/Corner_Spacing/M2: 12 ... _00364_ and _19980_ at 58.095 54.981 um ...
         fail rules/Corner_Spacing/M3: 16 ... _00130_ and _24346_ at 109.287 79.818 um ...
   OPEN  drc          3 of 5 items passed
         fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   SIGNOFF OPEN tme_eco1 (not signed off): 27 passed; open: routing, drc;
         not applicable: antenna, rebuilt, levels, faults, record
   own checks: SCAN SHIFT PASS, FOUR-STATE PASS, SLVT 12.23%, workload 62.359 mW
         against BIST 61.119 mW, shift 10.165 mW 0.240%, capture 60.536 mW 1.613%
   signoff run signoff/tme_eco1.toml --release:
   SIGNOFF FAIL tme_eco1 (not signed off): 28 passed; failed: routing, drc

``make signoff`` ended with status 0 after 97 minutes, from the ECO
stage to the last own check; the open rows of ``tme_eco1`` are those of
``signoff/pending``. Its ``--record`` wrote the figures of both
configurations to runs/signoff.csv.

The table compares the two revisions, in ps where not stated.

.. table:: r16, revision 1.0 against revision 1.1

   =============================  =====================  =====================
   Figure                         1.0                    1.1
   =============================  =====================  =====================
   Cells added, removed, moved    (start)                11, 9, 0
   Nets rerouted                  (start)                67
   Setup SS, TT, FF (func)        +15.9, +180.6, +236.7  +12.0, +181.5, +236.9
   Hold SS, TT, FF                +6.8, +3.3, +3.8       +6.5, +4.2, +3.9
   Slew                           no pin over            no pin over
   Router's checker, deck, LVS    0, 0, pass             28, 10, pass
   IR drop                        1.57%                  1.57%
   Wall time, eight threads       84 min to GDS (r14)    15 min, ECO stage
   =============================  =====================  =====================

The worst setup path of both is ``u_counter3.u_macro`` to
``u_counter2.u_macro``. In 1.1 it carries a new load at ``_57486_/Y``,
a net that the cone search reused (fanout 2 to 3, 1.47 to 2.64 fF), and
arrives 4.0 ps later. The hand-off of 1.1 (``make eco-handoff``, 14 min
37 s at four threads beside the sign-off) checked its 15 views with 119
checks and none failed; the TAP map reads IDCODE 0x2A7E0001 against the
patched RTL, and the chain description equals 1.0's committed file.

CI (``.ci/run``) passed on a clean clone of ``a355935`` with an empty
home in 21 min 53 s, with ``SIGNOFF_JOBS=4`` while r16 shared the
machine: ``ci: 6 passed, 0 failed``. ``make eco-bench-on-1.0`` on the
same commit failed the errors run on the directed case and the resets
and ring_tap runs on IDCODE alone, and so passed.
