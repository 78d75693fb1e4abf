.. ======================================================================
.. r10_route_integrity.rst    Extraction and the router's patches
.. ======================================================================

r10: route integrity of the ECO stage
=====================================

r09's ECO route reported no violation in its own log, yet the sign-off
command found 31,324 router violations and 19,215 deck violations in the
routed database, and eleven short M2 segments missing from the GDS.
r08, routed by the flow's own stage, had none. ``flow/eco.tcl`` of r09
ran ``extract_parasitics`` after ``detailed_route`` and wrote the
database only afterwards.

The cause was tested on r09's own databases at commit ``4fbdcf4``, with
no new routing. The flow's routed database of r09, before its ECO
(``5_3_fillcell.odb``), was judged by ``signoff run --only routing``.
The same database was then loaded, given only ``extract_parasitics`` and
written again, and judged the same way.

.. code-block:: text

   5_3_fillcell.odb as routed     routing   PASS   0 violations
   after extract_parasitics       routing   FAIL   31,477 violations
      rules/Min_Area/M2: 22660, rules/Corner_Spacing/M3: 4069,
      rules/Min_Area/M3: 1562, rules/Min_Area/M4: 1242,
      rules/Corner_Spacing/M4: 665, rules/Corner_Spacing/M2: 595,
      rules/Min_Area/M5: 580, rules/Min_Area/M6: 26, ...
   note: no wire has a patch: extract_parasitics drops them

The classes and their counts match r09's (22,589 M2 minimum area and
4,021 M3 corner spacing), so the violations of r09 came from extraction
in the same session as the write, not from the ECO's new wires. The
deck's V1.M2.EN.2 enclosure misses and the eleven missing segments are
the same short M2 pieces without their minimum-area patches.

Fix
---

The ECO is now a stage of its own (``5_4_eco.odb``), started from the
flow's routed database, which it no longer overwrites. It writes its
database and SDC before any extraction, and the extraction for its
timing report follows the write. It routes only the nets that it
changed, and falls back to a route of every signal net when the
router's count stays above zero. Its last step is a second session that
loads the saved database and runs the router's checker on it
(``flow/eco_check.tcl``); the stage fails, and its database is removed,
unless the checker reports no marker. ``5_route.odb`` is a copy of the
ECO's result.

.. table:: Extraction before and after the write

   ============================  ==========  =================
   Database                      Router      Source
   ============================  ==========  =================
   r09 flow route                0           signoff, routing
   r09 flow route, extracted     31,477      signoff, routing
   r09 after ECO                 31,324      r09 sign-off
   ============================  ==========  =================

The new stage's own result is in the record of the run that first used
it.
