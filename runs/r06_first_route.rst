.. ======================================================================
.. r06_first_route.rst    First detailed route, stopped at SRAM pins
.. ======================================================================

r06: first detailed route
=========================

The global-routed database of r05 was taken into detailed routing
(``flow/route.mk``, eight threads). The router stopped in its first
iteration, after 13 minutes and with a peak of 23.8 GB, on ten nets
whose SRAM pins it could not reach:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net template_low_rdata\[42\] in worker
     of routeBox ( 163590 135660 ) ( 167580 139650 ).
   Failed to find a path between pin u_template0.u_macro/rd_out[42] and source aps
   Failed to find a path between pin u_arrival2.u_macro/rd_out[0] and source aps

All ten lay on the pin edges of ``u_template0``, ``u_template1`` and
``u_arrival2``. The core grid's M5 straps run at a 5.4 um pitch over
the whole core, macros included, and on these three macros a strap pair
fell 0.1 to 0.6 um from the edge that carries the M4 signal pins. The
M4-to-M5 vias that tie the strap to the macro's supply pins then sat
beside signal pins, whose only way out was an M4 track already crowded
by the via enclosures.

The fix gives each macro grid its own M5 straps, starting 2.7 um
inside the macro, with M5 to M6 connections to the core grid. A macro
grid cuts the core's straps of the same layer at its halo, so no core
strap crosses a pin edge any more.

.. table:: Nearest M5 supply shape to each pin edge

   ======================  ==========  =========
   Macro                   r05 (um)    Fix (um)
   ======================  ==========  =========
   u_template1             0.10        2.64
   u_arrival0, u_counter0  0.13        2.97
   u_arrival3, u_counter3  0.31        2.64
   u_template0             0.35        2.97
   u_arrival2, u_counter2  0.58        2.97
   u_arrival1, u_counter1  1.34        1.34
   u_bucket0               1.49        3.30
   u_bucket1               2.47        2.47
   ======================  ==========  =========

The r05 distances are the gap between a pin edge and the nearer strap of
the pair, read from the r05 database. Eight macros had a strap within
0.6 um of their pins, and the router failed on three of them.

The distances of the fix come from ``pdngen`` on the r04 floorplan
database, where ``check_power_grid`` found both supply nets in one
piece. The fix was kept, but r07 failed in the same way with it, so the
straps were not the cause (runs/r07_route_off_track.rst).
