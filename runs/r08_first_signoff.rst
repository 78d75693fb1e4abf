.. ======================================================================
.. r08_first_signoff.rst    First routed design and its first full sign-off
.. ======================================================================

r08: first routed design and full sign-off
==========================================

Commit ``f2ab59b`` with the SRAM models of ``76f06f2`` was built with
``make signoff`` at eight threads. With the macros on the M4 tracks,
detailed routing ended clean after 37 minutes (16,422 violations after
the first pass, none after the last, peak 25.6 GB), and the GDS was
streamed. The whole flow to GDS took 62 minutes. ``signoff run
signoff/tme.toml`` then judged every check in all four modes at the
three corners.

.. code-block:: text

   FAIL  slack    setup/func/SS: -0.038751 ns (at least 0), u_post.posting_valid$_SDFF_PP0_/QN
                  to u_template0.u_macro/wd_in[39]; 59 of 17140 endpoints miss, by 0.5971 ns in all
   FAIL  ir       drop/VDD: 3.3395 % (at most 2.4), 21 mV at u_template0.u_macro (156.698, 142.56)
   FAIL  rtl      31 of 206 outputs differ from the RTL: dma_data[0], ...
                  1482 of 8175 registers' next states differ from the RTL: u_egress.dma_data[31], ...
   FAIL  electrical  slew/func/SS: 13 pins over; worst scan_out_buf_14/Y 0.3685 ns (at most 0.32)

Every other check passed or failed only on a pending row that no longer
had a failure under it: lock, design, bench, coverage (100% of lines
and branches), mutants (28 of 30 and 19 of 20), gatesim (twelve runs on
both netlists, BIST and its planted fault included), size, equiv,
structure, crossings, placement, macros, grid, routing (no router
violation), antenna, power, drc (no violation beyond the stock
classes), lvs, corners, parasitics, clocks and the constraint checks.

.. table:: Main figures of r08

   ==========================  ================================
   Figure                      r08
   ==========================  ================================
   Setup WNS, SS (func)        -38.8 ps, TNS -597 ps, 59 endpoints
   Hold WNS, FF                +8.8 ps
   Setup WNS, TT and FF        +148.8 ps, +218.6 ps
   Shift setup, SS             +219.8 ps
   Power (workload)            62.3 mW, 47.2 mW of it in the macros
   Static drop                 3.34% on VDD, 3.18% on VSS
   Placed cells                60,340
   Utilization                 54.49%
   DRC                         0 (46,009 markers of stock classes)
   ==========================  ================================

Setup and slew
--------------

The slow corner misses on the wide fan-out of ``u_post.posting_valid``
into the template write data, after a global route that had shown
+0.4 ps. The extracted wires came out about 40 ps slower than the global
router's estimate. ``flow/eco.tcl`` is a new stage on the routed
database: it reads the extracted parasitics at both corners, repairs
slew, setup with 20 ps of margin and hold, legalizes only the new and
resized cells, and routes again. Removing only the changed nets' wires
left the router with over 790,000 violations at 30% of its first pass,
so every signal wire is removed and routed again along the guides.

IR drop
-------

The drop rises smoothly from the south-west to the template pair, so
it comes from the M8 and M9 mesh rather than from the macro grids. The
sign-off command gives M7 to M9 about 0.4 ohm a square, and each rail
had one 1.6 um strap every 12 um. Widening the VDD straps of M8 and M9
to 4 um in a copy of the database cut the drop from 21.0 to 12.4 mV
(1.96%) in the same analysis. The deck allows at most 2 um on M8 and
M9, so ``flow/pdn.tcl`` now gives each rail a 2 um strap every 6 um,
the same share of the layer. The bump pads now feed two or three
straps each, and ``make bumps`` wrote 114 feed points in place of 45.

RTL against the final netlist
-----------------------------

The equivalence of the final netlist with the synthesized one passed,
and all bench runs pass on both netlists. The comparison with the RTL
fails in three groups: the 31 reserved DMA data bits, which synthesis
turns into constants while the RTL keeps them in the egress registers
(they start from random values in the comparison); the map-cache queue
and slot registers, which the comparison does not pair with the RTL's;
and the egress DMA queue, whose next states depend on both. The
points are listed in the check's ``points.txt``. This stays open in
``signoff/pending``.
