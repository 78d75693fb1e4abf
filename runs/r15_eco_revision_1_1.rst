.. ======================================================================
.. r15_eco_revision_1_1.rst    ECO of revision 1.1 on the 1.0 database
.. ======================================================================

r15: ECO of revision 1.1
========================

r15 built the ECO stage of revision 1.1 on r14's final database, in a
development build folder whose base results were r14's, with the
scripts of commits ``0e2c2a2`` to the release commit as they were
written. Every step ran at eight threads. Each attempt below was judged
by the sign-off command, by its equivalence check alone or by the
router's own checker, and each failure changed the stage.

Cones of the changed registers
------------------------------

The patched copy synthesized in 1 min 23 s. A structural comparison of
the two synthesized netlists, by a signature of each net's driving
gates, found 6,106 of the 27,181 register, macro and port inputs
different, spread over every unit: the flat technology mapping builds
unchanged logic differently once one module changes. The comparison
became a bit-parallel simulation of the Liberty functions, which found
4 inputs changed in function (``u_counter.entry[57]`` and ``[58]``,
``u_tap.idcode_shift_q[28]`` and ``[29]``).

The first search reused 15 nets of the 1.0 netlist and added 6 cells.
The sign-off run of that layout failed on the function:

.. code-block:: text

   FAIL  equiv   fail registers: 2 of 7829 registers' next states differ from the
                 synthesised netlist: u_counter.entry[57], u_counter.entry[58]
   FAIL  rtl     2 of 7892 registers' next states differ from the RTL
   FAIL  gatesim final/test=errors: BENCH FAIL mismatch: unexpected ERROR cause 5
                 handle 0 partition 2 payload 0001a, expected ERROR cause 3 ...

Half of the 4,096 patterns had drawn each bus from a pool of four words
at fixed bit positions, so two fields at different offsets were never
equal, and the source compare of a later fragment never matched. A
reused net differed from the new function only when the source matches
and the partition is out of range. The second search gave whole buses
one pool word (10 cells); the equivalence check on the patched database
alone (1 minute) still failed, because each bus kept its word in every
pattern and buses of one pool were never unequal. In the third, each
bus chooses its word anew in each pattern, with a third family of
near-equal words, 24,576 patterns in all; it adds 11 cells, removes 9
dead gates and touches 36 nets, and the equivalence check passed on
the patched database. The stage now runs that check before any
routing (``make eco-patch-equiv``).

Route of the changed nets
-------------------------

With the untouched nets held as special metal, the first layout's 27
nets routed in 1 min 45 s with no violation reported by the router,
against 28 minutes and DRT-1231 for 1.0's timing ECO on r12. Its
sign-off found what the router had not:

.. code-block:: text

   FAIL  routing  rules/Corner_Spacing/M2: 9 ... _00364_ and _19980_ at 58.095 54.981 um ...
                  rules/Corner_Spacing/M3: 5 ... clknet_leaf_530_clk_regs and net8808 ...
   FAIL  drc      rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                  rule/M3.S.6: 3 ... stock blocks have none

Each marker lay between a routed net and a held one: the router holds
corner spacing against routed shapes but not against special ones. The
router's checker (``drt::check_drc``) on a box around the changed nets
gave the same 13 places. The stage now runs that check after the route
(flow/eco_route_check.tcl) and lists every marker on a routed net.

With 11 cells the route no longer converged: 4 to 6 violations stayed
from the 5th to the 23rd iteration, all shorts on M2 between a changed
net and a held net at a new cell's pin (for example ``eco1_net50760``
and ``net8789`` at 124.195 111.276 um). A held wire over a pin leaves
no way into it. The session now routes again every held net with a wire
on M1 or M2, or a via from them, over a pin of a new cell (22 nets,
among them the tck leaf ``clknet_4_7__leaf_tck``); the route then
reached 0 violations in four iterations, 4 min 12 s for the session,
and the check found 27 corner-spacing markers on the 58 routed nets
(11 on M2, 16 on M3).

Two remedies for the markers were tried and dropped:

.. table:: Attempts on the corner-spacing markers

   ====================================  ==========================================
   Attempt                               Result
   ====================================  ==========================================
   Each marker an obstruction on its     The router did not converge: 10 violations
   layer in a second session             from the 5th to the 32nd iteration
   The held nets of each marker routed   0 router violations, but 39 markers on the
   again with the others (47 held nets)  83 routed nets, new ones along the nets
                                         routed again
   ====================================  ==========================================

The stage keeps the first route, and its markers stand open in the
sign-off of revision 1.1.

Filler cells and memory
-----------------------

Fillers near the new cells are taken out for legalization. Putting the
uncovered ones back by name before ``filler_placement`` failed
(``DPL-0033``, 289 overlaps such as ``FILLER_281_1936_1 overlaps
FILLER_281_1936``), since the placer does not see fillers placed by
hand. The stage now fills the gaps afresh and gives each new filler of
the same cell at the same place its old name.

The base level was rebuilt beside this work in a clean clone (r16). Its
detailed route (28 GB) was killed by the kernel's memory limit twice:
once when a make call of the development build followed the base
prerequisites and started a second detailed route, and once beside a
sign-off run at eight jobs. A sign-off run now never shares the machine
with a detailed route, and development calls name the base results
with ``make -o``.
