.. ======================================================================
.. r09_release_run.rst    Clean-checkout sign-off run with the routed ECO
.. ======================================================================

r09: make signoff from a clean checkout
=======================================

A clean clone of commit ``ee8391f`` ran ``make signoff
SIGNOFF_RECORD=--record`` at eight threads: synthesis to GDS, the ECO
stage on the routed database, ``signoff run signoff/tme.toml`` in all
four modes at the three corners, and the project's own checks. The
flow took 2 h 13 min, and the sign-off step 19 min. About a minute into
the sign-off step the clone was fast-forwarded to ``8cfb5d7``, which
changed only the bench (one more eviction case), a pending row, the
hand-off scripts and documents. The layout was built at ``ee8391f``; the
mutants figure (29 of 30) shows that the new bench was used by at
least that check.

.. code-block:: text

   FAIL  slack       setup/func/SS: -0.00198 ns (at least 0), u_bucket1.u_macro/rd_out[29]
                     to u_post.list_entry[13]$_DFFE_PP_/D; 3 of 17140 endpoints miss, by 0.003417 ns in all
   FAIL  electrical  slew/func/SS: 2 pins over; worst u_map_cache.update_word[8]$_DFFE_PP_/SI 0.3595 ns
   FAIL  routing     rules/Min_Area/M2: 22589 ..., rules/Corner_Spacing/M3: 4021 ...
   FAIL  drc         rule/V1.M2.EN.2: 17417 ..., rule/M3.S.6: 1587 ..., rule/M2.S.6: 208 ...
   FAIL  lvs         gds/wires: 11 wires, vias or pins of the database are missing from the GDS
   OPEN  rtl         31 of 206 outputs differ from the RTL ...
   SIGNOFF FAIL tme (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical,
                     record; open: rtl

The record check failed only on its pending row, which the run itself
made obsolete by writing runs/signoff.csv. The same layout was judged
again with ``signoff run signoff/tme.toml`` at commit ``a45f98f``, whose
pending list names every miss of r09, and gave ``SIGNOFF OPEN tme (not
signed off): 23 passed; open: rtl, routing, drc, lvs, slack,
electrical``, with the record check passing on the recorded figures.

.. table:: r08 against r09

   ===========================  ==============  =================
   Figure                       r08             r09
   ===========================  ==============  =================
   Setup WNS at SS, routed      -38.8 ps        -31.7 ps
   Setup WNS at SS, after ECO   --              -1.98 ps (3 endpoints)
   Hold WNS (FF)                +8.8 ps         +11.3 ps
   Setup WNS at TT, FF          +148.8, +218.6  +160.9, +223.2 ps
   Slew over 0.32 ns (SS)       13 pins         2 pins
   Static drop (workload)       3.34%           1.44% (9.1 mV)
   Power (workload)             62.3 mW         62.3 mW
   Router violations            0               31,324
   DRC violations               0               19,215
   LVS                          pass            11 wires missing
   Placed cells, utilization    60,340, 54.49%  60,283, 54.48%
   ===========================  ==============  =================

The own checks all passed on the final netlist and database, each with
its fault run failing as it should: scan shift through all 16 chains
(the cut chain 7 failed alone), the four-state run (``desc_ready``
unknown with the reset synchronizer cut), the SLVT share (9.72% of
60,283 cells) and the power pair (workload 62.27 mW against BIST
61.17 mW, so the drop is judged at the heavier load).

Cause of the routing failures
-----------------------------

The wider M8 and M9 straps cut the drop as expected (1.96% predicted,
1.44% measured with the new feed points). The ECO repaired setup from
-31.7 to -2.0 ps and slew from 12 pins to 2, and its detailed route
ended with zero violations by the router's own count. The sign-off
command's routing check and the deck still find minimum-area, corner
and via-enclosure violations all over the block, of classes that r08's
route, made by the flow's own routing stage, did not have. The ECO
routes in a session of its own, after a global route taken
incrementally, without the flow's pin-access step; the short M2
segments that KLayout joined while streaming are of the same origin.
This was not analysed further in this run. Until it is, the route of
the flow's own stage (r08) is the clean one, and the next run must
either route the ECO's changes through the flow's routing stage or
find what the ECO session leaves out.
