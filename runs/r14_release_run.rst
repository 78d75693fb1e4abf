.. ======================================================================
.. r14_release_run.rst    Release run of tme 1.0
.. ======================================================================

r14: release run
================

A clean clone of commit ``a5dff86`` ran ``make signoff
SIGNOFF_RECORD=--record`` at eight flow threads and eight sign-off
jobs, in one invocation, into an empty build folder, with nothing
changed in the clone during the run. ``a5dff86`` holds r13's layout
settings and the pending list that r13 left true.

Same layout as r13
------------------

r13 built its stages with ``883d63d`` and ``2601a14``, which differ
from ``a5dff86`` only in ``TME_ECO``, comments, a CI check and the
pending list. At the fixed thread count the two runs gave the same
databases:

.. code-block:: text

   md5 3_place.odb        fc8aa8891952de72d261d59b472a3ded   (r13 and r14)
   md5 scan_chains.txt    44d609c86e337b43ec8698a1bf020e27   (r13 and r14)
   5_1_grt   setup__ws 40.128   hold__ws 12.0071   instances 62216   (r13 and r14)
   md5 5_2_route.odb      6dc5f24e7d478c6021c104a406898ced   (r13 and r14)
   md5 6_final.def        5ff8a3c1b1c764ebad998d339a779b76   (r13 and r14)
   md5 6_final.v          1d0eefab8131c9606c0d022218980258   (r13 and r14)

Of the 152 figures of the sign-off report, only the RTL simulation's
run time differs between the two runs (1.199 and 1.212 s). The GDS
files differ in 1,392 bytes, all within the first 2.3 MB, where the
library and cell headers carry their dates of writing (the differing
records were not traced one by one); both were streamed from the same
DEF. r13's pictures, records and chain trace are
therefore r14's too.

Figures
-------

.. code-block:: text

   5_1_grt   globalroute__timing__setup__ws 40.128   hold__ws 12.0071   max_slew 0
   5_2_route Elapsed time: 54:40.90, peak 28.3 GB (eight threads; CI and a
             second sign-off shared the machine), Number of violations = 0
   6_report  finish__timing__setup__ws 15.9001   max_slew 0
   wall time from clone to GDS 84 minutes, sign-off 16.5 minutes

.. table:: r14 sign-off figures (func, capture and bist alike)

   ==============================  ==============================================
   Figure                          r14
   ==============================  ==============================================
   Setup, SS / TT / FF             +15.9 / +180.6 / +236.7 ps; worst path
                                   ``u_counter3.u_macro`` to ``u_counter2.u_macro``
   Setup, shift SS / TT / FF       +286.2 / +521.0 / +651.2 ps
   Hold, SS / TT / FF              +6.8 / +3.3 / +3.8 ps, ``scan_in[9]`` to
                                   ``u_bind.event_held[26]``
   Slew, capacitance               no pin over the limit in any mode or corner
   Clock ``clk`` at SS             latency 281.1 ps, skew 61.3 ps
   IR drop                         1.57% (9.9 mV) at the workload
   Power, workload                 62.36 mW
   Utilisation                     53.80%; die 232.092 x 157.140 um (36,471 um2)
   Cells                           54,241 synthesized, 56,470 placed
   Hold buffers                    1,768 after the tree, 1,872 final (1,592 on
                                   scan paths; ``make hold-report``)
   Router, deck, LVS               0 violations, 0 beyond 74,384 stock markers,
                                   pass
   ==============================  ==============================================

Sign-off
--------

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 486 s
   PASS  slack        84 of 84 items passed, 487 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

r13's build, judged again at ``a5dff86`` (``signoff run
signoff/tme.toml -j 4``), had given ``SIGNOFF PASS tme: 29 passed``
before r14 ended; its record check compared r13 with r12's figures.
r14 is the clean-checkout run of the release, and runs/signoff.csv now
holds its figures. The pending list holds only the project's own rows:
``throughput_bursts`` and the surviving mutants 29 and 96.

Own checks
----------

``make -k own-checks`` ran after the command, from 07:14 to 07:44, and
passed; the make ended with status 0.

.. code-block:: text

   16 chains of up to 479 flops, 990 shift cycles
   SCAN SHIFT PASS
   chain  7  flops  478 ... wrong  496  FAIL           (cut chain, fault run)
   SCAN SHIFT FAIL (1 errors)
   FOUR-STATE PASS
   FOUR-STATE FAIL at 5.605 ns: desc_ready is x        (fault run)
   pass  SLVT share 12.23% within 28%
   FAIL  SLVT share 75.79% above 28%                   (fault run)
   heavier load: test=workload, 62.359 mW
   pass  IR is judged at the heavier load
   capture: 60.535 mW and 1.613% exceed the heaviest mission load (61.885 mW, 1.479%)
   pass  every figure computed

The test-power table is the same as r13's, line for line. The capture
pulses give a larger drop than the workload (doc/integration.rst,
section 10.2).

Release check and hand-off
--------------------------

.. code-block:: text

   signoff run signoff/tme.toml -j 6 --release --out build/signoff/release   (r14's build)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff HANDOFF_SOURCE=<r14 build>/flow/results/asap7/tme/base``,
with ``<r14 build>`` the build folder of r14's clone, rebuilt the 15
views from r14's final database in 14 minutes at four
threads (07:01 to 07:15); 119 checks passed and none failed. Its
manifest names revision ``8203756-dirty``: the renewed chain
description and documents were not yet committed. The
committed chain description (``handoff/tme_scan_chains.txt``) was
renewed from r13's final database by ``make handoff-chains``, and the
hand-off held it equal to a new trace of r14's. ``make handoff-fault``
on the same views (07:51 to 07:56) ended with ``handoff-fault: every
planted fault and every empty folder failed its check``.

CI of the release commit
------------------------

``.ci/run`` on a clean clone of ``0335e08`` (tag ``v1.0``), with an
empty home and ``SIGNOFF_JOBS=8``, from 07:45 to 08:01:

.. code-block:: text

   ci: 6 passed, 0 failed
