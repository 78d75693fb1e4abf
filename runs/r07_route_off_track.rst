.. ======================================================================
.. r07_route_off_track.rst    Second detailed route, SRAM pins off track
.. ======================================================================

r07: SRAM pins between M4 tracks
================================

Commit ``bae5bb5`` was built from a clean clone with ``make signoff``
at eight threads. Placement, the clock trees and global routing ran
clean, and detailed routing stopped in its first iteration, after about
11 minutes and with a peak near 21 GB, on the same ten SRAM pins as
r06. The run's logs were lost with the machine before they could be
kept, so the figures below were read from its console during the run.

.. table:: r07 up to global route

   ============================  ==================================
   Figure                        r07
   ============================  ==================================
   Flops, scan chains            7,651, 16 of 478 to 479, 2 lockups
   Hold buffers after the tree   5,802 (7,104 in r05)
   Setup WNS after the tree      +4.15 ps
   Hold WNS after the tree       +19.31 ps
   Global-route overflow         0
   Setup WNS at global route     +0.48 ps, 104 more hold buffers
   Detailed route                DRT-0255 on 10 nets, iteration 0
   ============================  ==================================

The failing pins were ``rd_out[0]``, ``wd_in[0]`` and ``wd_in[47]`` of
``u_arrival2``, ``rd_out[35]``, ``wd_in[10]`` and ``clk`` of
``u_template0`` and ``rd_out[16]`` and ``wd_in[19]`` of ``u_template1``.
The M5 straps of r06's fix stood at least 1.34 um from every pin edge.

Cause
-----

Each pin of the three SRAM views is a 0.024 um square on M4 at the
macro's edge, inside the view's M4 obstruction, so the router can reach
it only along M4 from outside. The pins lie 0.012 um plus a whole
number of 0.048 um pitches above the macro's origin, and the M4 tracks
0.012 um plus whole pitches above the die's origin. The macro script
put each lower edge on the 0.270 um row grid alone, which lies on the
track grid only every eight rows. The pins of a macro elsewhere sit
between two tracks, and each needs an off-track jog beside neighbours
0.144 um away.

.. table:: Offset of the pins from the M4 tracks in r06 and r07

   ========================  ===========  ==================  ============
   Macros                    Lower edge   Offset from track   Route
   ========================  ===========  ==================  ============
   u_counter0 to 3           2.160 um     0                   clean
   u_bucket0, u_bucket1      108.000 um   0                   clean
   u_arrival0 to 3           88.290 um    0.018 um            failed on 2
   u_template0, u_template1  133.380 um   0.036 um            failed on both
   ========================  ===========  ==================  ============

Every failing pin lay on an off-track macro, and no on-track macro had
a failing pin.

Fix
---

``flow/macros.tcl`` now puts each lower edge on a step of 2.16 um from
the core's origin (eight rows and 45 M4 pitches). The arrival banks
move up to 88.56 um and the template pair down to 131.76 um. The
floorplan check (``make check-floorplan``) now fails when any SRAM
signal pin lies off an M4 track; on the new floorplan all 2,938 pins
lie on a track, and the same check with ``u_template0`` moved up one
row fails on its 138 pins. The routed result is r08.
