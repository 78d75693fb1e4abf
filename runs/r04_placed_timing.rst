.. ======================================================================
.. r04_placed_timing.rst    Placement with the completion path shortened
.. ======================================================================

r04: placed timing within the target
====================================

The RTL of commit ``c2c68e2``, with the completion path of r03
shortened, was synthesized and placed by ``make place`` (four threads)
and reported by the flow's placement report with a global-route
estimate. Setup repair after detailed placement ran with a 20 ps
margin. The report read as follows.

.. code-block:: text

   cells           53204 (scan flops 7651, taps 5719 more)
   utilization     51.9%
   SLVT share      10.7% of cells
   slow            setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 11.4 ps
   fast            setup WNS 242.2 ps, TNS 0.0 ps, hold WNS -0.3 ps
   Total          4227955        774113           18.31%             0 /  0 /  0

Before the repair after detailed placement, the same design read WNS
-20.1 ps with 286 failing endpoints. The ten worst paths after repair
are all positive. Seven run from ``u_post.posting_valid`` into the
wildcard-list entries (22 cells, arrival 1,101 ps, slack 17 to 23 ps),
two from the map-cache stage register into the event and pointer
registers (25 cells, 19 and 23 ps), and the next is the counter
read-modify-write through ``u_counter3`` (32 ps). The fanout of
``posting_valid`` is the first place to gain margin later.

A repeat of the placement on the same RTL with the final grid and
parasitic settings gave 52,660 cells, 10.5% SLVT, WNS +17.2 ps and a
core of 229.39 by 152.82 um (ratio 1.501).

The table below compares r03 and r04.

.. table:: Placement before and after the RTL change

   ===============  ==========  ========
   Figure           r03         r04
   ===============  ==========  ========
   WNS, SS (ps)     -242.3      +18.4
   TNS, SS (ps)     -130,737    0
   Failing ends     889         0
   Hold, FF (ps)    -0.2        -0.3
   ===============  ==========  ========

Hold is judged with ideal clocks here and is repaired after the clock
tree, which this stage does not build. Utilization is 51.9% against
the specification's 54%, because the core was sized for the cells the
clock tree and hold repair will add. ``signoff run --early`` on the
placed database gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passing. ``tests/cases/check_floorplan.tcl``
passed on the placed database and failed, as it must, on the copy with
``desc_valid`` moved to the north edge.
