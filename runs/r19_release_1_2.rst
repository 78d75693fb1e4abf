.. ======================================================================
.. r19_release_1_2.rst    First release run of 1.2
.. ======================================================================

r19: first release run of 1.2
=============================

A fresh clone of commit ``9346936`` ran ``make signoff
SIGNOFF_RECORD=--record`` at eight flow threads and eight sign-off
jobs, into an empty build folder linked under /var/cache, with nothing
changed in the clone during the run. ``9346936`` holds revision 1.1 as
the sources of main, the chains stitched along the clock tree (r18),
the goals of release 1.2 in ``signoff/tme.toml`` and in the own check
``hold-buffers``, and ``make test-power`` with sixteen capture
patterns. ``signoff run signoff/tme.toml --release`` followed on the
same build.

Verdict
-------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 317 s
   PASS  drc          3 of 3 items passed, 959 s
   FAIL  goals        9 of 11 items passed, 0 s
   SIGNOFF FAIL tme (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail utilisation_pct/min 53.417 (at least 53.5)
   fail hold_slack_ns 0.001877 (at least 0.0033)

Every other check of the command passed, among them slack in every
mode and corner, electrical, ir, routing (0 router violations), drc (0
beyond stock classes), lvs, equiv, rtl, gatesim, crossings and the
bench. Every own check passed on the final netlist, each fault run
failing as it must: the scan shift through all sixteen chains, the
four-state run, the SLVT share (11.21%), the power pair (the workload
is heavier), the test loads and the hold-buffer counts. The flow took
81 minutes from the clone to the GDS (detailed route 50 minutes, 28 GB),
the sign-off 17 minutes and the own checks 28 minutes, 125.5 minutes
in all.

Goals
-----

The hold-buffer goals are met: 109 on scan links (goal 400) and 519 in
all (goal 800), against 1,592 and 1,872 in release 1.1.

Hold at FF misses its goal by 1.4 ps. The worst path is an input, not a
scan link:

.. code-block:: text

   0.1572 ^ u_map_cache.slot_map[0][118]$_DFFE_PP_/CLK    reference of the input delay
   0.1572 v input external delay
   0.1723 v input187/Y (BUFx2_ASAP7_75t_L)
   0.1964 v u_ingress.capture_valid$_SDFF_PP0_/D
   0.1818 ^ u_ingress.capture_valid$_SDFF_PP0_/CLK
   0.0080    clock uncertainty
   0.0000    clock reconvergence pessimism
   0.0048    library hold time
   0.0019    slack (MET)

The input delay refers to the register at the mean clock arrival, and
the capture register's leaf is 24.6 ps later. The two clock paths share
only the root, and an input path gets no reconvergence credit. After
global route the flow read this path at +17.0 ps: its data path (input
buffer and ``AND3x1``) at 56.4 ps against 39.2 ps after extraction, and
the clock paths about 14 ps longer on both sides. The repair's margin of
12 ps covers the 9 ps gap measured on register paths (specification,
section 16.1), not the 15 ps of this input. The scan links, which were
the worst hold paths of 1.0, now hold +7.1 ps at SS and +9.5 ps at TT
(``scan_in[4]`` to ``u_complete.g_entry[48].pointer[4]``).

Utilisation is 53.42% against the goal of 53.5 to 54.5%. Release 1.2
keeps the outline of 1.1, sized in r13 for 54% with 1,872 hold buffers.
The chains along the tree removed 1,353 of them and the placement placed
1,113 fewer cells, so the block sits 0.38 points lower in the same core.

Setup is met with +0.08 ps at SS, from ``u_post.posting_valid`` to
``u_template0.u_macro/wd_in[35]``, the template write of a bind. The
path runs from the posting unit on the west edge to the template macro
at the north of the bank cluster, about 110 um, and ends on an
``INVx1`` driving 9.9 fF with a slew of 166 ps (133 ps of delay). It
ends at the macro's typical-only view with its 10% derate, so the
figure is an estimate. In 1.0 the worst path was a counter macro to
another (+15.9 ps); this path then had more slack, and the new
placement of the same outline moved it.

Both goal misses stand in ``signoff/pending`` (``tme:goals``). The
``--release`` run on the same build:

.. code-block:: text

   FAIL  goals        9 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL tme (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

It took 15 minutes at eight jobs. Judged again from a clone of
``8ae3508``, whose pending list holds the two goals, on the same build
(``--out build/signoff/tme_open``, four jobs, 27 minutes):

.. code-block:: text

   OPEN  goals        9 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN tme (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then built the 15 views of release 1.2 from r19's final database in 15 minutes at four
threads, with all 119 checks passing, among them the new chain
description (``handoff/tme_scan_chains.txt``, equal to the trace of the
final database) and the TAP map of 1.1 with IDCODE ``0x2A7E0001``.

Test loads
----------

``make test-power`` ran four shift and sixteen capture patterns of
random fill and the BIST window on the final netlist, eight at a time.

.. code-block:: text

   shift_worst       10.161 mW (pattern 2), 0.213% (pattern 2)
   capture_worst     68.975 mW (pattern 12), 1.453% (pattern 12)
   capture_mean      53.516 mW, 1.302%
   capture_spread    48.395 to 68.975 mW, 1.239 to 1.453%
   capture_bound     115.384 mW, 2.312% (pattern 9), within the limit of 2.4% at the load

The bound takes every scan flop changing at both pulses (15,120
changes, against 1,068 counted in pattern 9), every clock gate open
and every macro accessed at its full figure. Its drop of 2.312% lies
0.09 points under the block's 2.4% at the load.

Release 1.1 against release 1.2
-------------------------------

The figures of release 1.1 are those of run r17 (its final database)
and of r14's test loads, which 1.1 kept.

.. table:: Release 1.1 (r17) and release 1.2 (r19)

   ===============================  ======================  ======================
   Figure                           Release 1.1             Release 1.2
   ===============================  ======================  ======================
   Hold buffers on scan links       1,592                   109
   Hold buffers on other paths      280                     410
   Hold, SS / TT / FF               +6.6 / +3.8 / +3.9 ps   +7.1 / +9.5 / +1.9 ps
   Setup, SS / TT / FF              +11.95 / +181.1 /       +0.08 / +173.1 /
                                    +236.9 ps               +230.7 ps
   Placed cells                     56,472                  55,359
   Utilisation                      53.80%                  53.42%
   Workload power, IR drop          62.36 mW, 1.57%         62.43 mW, 1.42%
   Scan shift, worst                10.17 mW, 0.24%         10.16 mW, 0.213%
                                    (one pattern)           (four patterns)
   Capture, worst                   60.54 mW, 1.61%         68.98 mW, 1.453%
                                    (one pattern)           (sixteen patterns)
   Capture bound                    (none)                  115.4 mW, 2.312%
   Chains                           16 of 478 to 479        16 of 478 to 479
   Clock skew, latency (SS)         61.4 ps, 281.2 ps       61.0 ps, 279.0 ps
   Wall time, clone to GDS          84 min (r14)            81 min
   ===============================  ======================  ======================

The drop of the capture window and that of the workload are computed
with different macro weights (section 10.2 of the integration notes),
so 1.453% is not set against 1.42% here.

Next
----

After r19, commit ``eb37cb4`` makes the flow's SDC hold every input
10 ps earlier than sign-off (specification, section 16.1), so that the
repair keeps 22 ps on input paths by its estimate. On a development
tree of that commit hold repair placed 584 buffers after the tree (101
on scan links), against 478 for r19. A new release run is needed for
the hold goal. The utilisation goal conflicts with the kept outline and
stands open.
