.. ======================================================================
.. r21_release_1_2.rst    Release run of 1.2 with the bind's own comparators
.. ======================================================================

r21: release run of 1.2
=======================

Two changes after r20, each from a report:

* ``38ce54d``: the bind matcher has its own four way comparators
  (specification, section 16.2). r19 and r20 had their worst setup path
  at SS from ``u_post.posting_valid`` to ``u_template0``'s write data,
  because ``posting_valid`` selected the key of the shared comparators
  ahead of the compare. Read on r20's database with the global route's
  estimate and with the sign-off extraction, the path's data part went
  from 1,037 ps to 1,104 ps; the 72-load select net and the 110 um
  crossing into the macro took most of it. The locked bench gave the
  same figures after the change (``make mutants``: bench 17 of 17,
  coverage 3 of 3, mutants 2 of 2, survivors 29 and 96 as before).
* ``06d682c``: the setup margin of the repairs after the tree and after
  global routing is 50 ps (flow/cts.mk), the largest gap measured
  between the global route's estimate and the extraction (46 ps in r20)
  rounded up; it was 40 ps. The row ``tme:goals`` left
  ``signoff/pending``. On the development build the global route of
  ``06d682c`` read +45.0 ps worst setup (the input ``post_valid``) and
  53.64% utilisation.

A fresh clone of ``06d682c`` then ran ``make signoff
SIGNOFF_RECORD=--record`` at eight flow threads and eight sign-off
jobs, into an empty build folder linked under /var/cache, with nothing
changed in the clone during the run (09:02 to 11:12). Its placed
database has the same md5 as the development build's.
``signoff run signoff/tme.toml --release`` followed on the same build.

Verdict
-------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 442 s
   PASS  drc          3 of 3 items passed, 939 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make rc=0

   (--release, same build)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the final netlist, each fault run failing as
it must: the scan shift through all sixteen chains (478 to 479 flops,
no wrong bit), the four-state run, the SLVT share (9.20%), the power
pair (the workload, 50.20 mW weighted, stays heavier than BIST, 47.48
mW), the test loads (every figure computed) and the hold-buffer counts.
The flow took 82 minutes from the clone to the GDS (detailed route 53
minutes, 28.5 GB peak, 0 violations), the sign-off 17 minutes and the
own checks 31 minutes, 130 minutes in all.

Timing
------

Setup at SS is +30.0 ps (+170.3 ps at TT, +227.2 ps at FF), from
``u_bucket1.u_macro/rd_out[236]`` through the bind's way compare and
oldest choice to ``u_template0.u_macro/wd_in[36]``: the bind's cycle 2
of the plan (specification, section 16), read from and written into
typical-only SRAM views. Shift is +339.2 ps at SS.

Hold is +20.5 ps at SS, +17.9 ps at TT (``scan_in[0]`` to
``u_ingress.skid_data[0][97]``) and +6.6 ps at FF
(``u_map_cache.slot_map[3][5]`` to ``u_arrival1.u_macro``), in every
mode. Hold buffers: 96 on scan links, 477 in all (``make
hold-buffers``).

Test loads: a miss
------------------

.. code-block:: text

   shift_worst       10.099 mW (pattern 4), 0.314% (pattern 3)
   capture_worst     61.149 mW (pattern 2), 1.714% (pattern 2)
   capture_mean      54.163 mW, 1.437%
   capture_spread    48.342 to 61.149 mW, 1.298 to 1.714%
   capture_bound     115.085 mW, 4.215% (pattern 4), above the limit of 2.4% at the load

The sixteen random-fill capture patterns stay within 2.4% (worst
1.714%), but the bound does not: 4.215% against 2.312% in r19 at nearly
the same power (115.1 against 115.4 mW). The bound's data part is every
pin changing once at each pulse (52.8 mW, smaller than the measured
4.04 mW scaled by 17.8), spread over the cells by what each would draw.
Its worst node is on VSS at (170.7, 111.2) um, ``place10025`` beside
the arrival banks, 26.6 mV (r19: 14.6 mV at (98.5, 106.9) um). The
same node is the worst of the weighted capture drop too (8.7 mV), so
the new placement put more switching capacity in a part of the grid
that is weak on VSS. The cause in the grid (straps or bump feeds near
that spot) was not traced, and no run tried a remedy: the run ended at
11:12 and the session had no time for another release run. The
capture bound is therefore open (``capture_bound`` in
``signoff/pending``), and the tester's rule of the integration notes
(section 11) no longer rests on a bound within 2.4%.

Release 1.1 against release 1.2
-------------------------------

.. table:: Release 1.1 (r17), r19 and release 1.2 (r21)

   ===============================  ===============  ===============  ===============
   Figure                           1.1 (r17)        r19              1.2 (r21)
   ===============================  ===============  ===============  ===============
   Hold buffers on scan links       1,592            109              96
   Hold buffers on other paths      280              410              381
   Hold, SS / TT / FF (ps)          +6.6 / +3.8 /    +7.1 / +9.5 /    +20.5 / +17.9 /
                                    +3.9             +1.9             +6.6
   Setup, SS / TT / FF (ps)         +11.95 / +181.1  +0.08 / +173.1   +30.0 / +170.3
                                    / +236.9         / +230.7         / +227.2
   Placed cells                     56,472           55,359           55,711
   Utilisation                      53.80%           53.42%           53.64%
   Workload power, IR drop          62.36 mW, 1.57%  62.43 mW, 1.42%  62.13 mW, 1.48%
   Scan shift, worst                10.17 mW, 0.24%  10.16 mW,        10.10 mW,
                                    (one pattern)    0.213%           0.314%
   Capture, worst of 16             60.54 mW, 1.61%  68.98 mW,        61.15 mW,
                                    (one pattern)    1.453%           1.714%
   Capture bound                    (none)           115.4 mW,        115.1 mW,
                                                     2.312%           4.215%, missed
   Chains                           16 of 478-479    16 of 478-479    16 of 478-479
   Clock skew, latency (SS)         61.4, 281.2 ps   61.0, 279.0 ps   45.1, 277.9 ps
   SLVT share                       12.23%           11.21%           9.20%
   Wall time, clone to GDS          84 min (r14)     81 min           82 min
   ===============================  ===============  ===============  ===============
