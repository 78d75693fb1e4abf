.. ======================================================================
.. r11_margins_and_eco.rst    Derived margins to the ECO's route
.. ======================================================================

r11: derived margins, and the ECO's route of its changed nets
=============================================================

r11 ran ``make signoff`` at eight threads in a work tree at ``4fbdcf4``
holding the changes later committed as ``20d3f62`` to ``3c19f60``: the
posting unit's opcode decoded a cycle early and its list shift built
without the remove index, the outline kept at r09's, the repair margins
of specification section 16.1 (40 ps setup and 12 ps hold after global
route), and the ECO as a stage of its own. It did not yet hold the RTL
changes for the ``rtl`` check or ``-nofsm``. The run was stopped in the
ECO's detailed route, so it has no sign-off figures.

Global route and detailed route
-------------------------------

Global route met both margins. The detailed route of the flow's own
stage took 47 minutes (peak 27.4 GB) and ended with no violation. The
ECO's extraction of that route then read 18.8 ps less setup slack and
6.6 ps less hold slack than the global route's estimate, within the
margins.

.. code-block:: text

   5_1_grt   globalroute__timing__setup__ws 40.1146   hold__ws 12.0059   tns 0
   5_2_route [INFO DRT-0199]   Number of violations = 0.
   5_4_eco   eco: before repair
             tns max 0.00
             worst slack max 21.35
             worst slack min 5.45
             _90715_/B   320.00  349.68  -29.68 (VIOLATED)   (38 pins over)

.. table:: r09 against r11

   ==================================  ================  ================
   Figure                              r09               r11
   ==================================  ================  ================
   Hold buffers, tree repair           5,706 (note)      1,918
   On scan paths (chains)              --                1,645 (1,640)
   On functional paths (chains)        --                273 (273)
   Hold buffers, global route repair   --                102
   Setup WNS at global route           +0.05 ps          +40.1 ps
   Hold WNS at global route            --                +12.0 ps
   Utilization at global route         54.48% (final)    53.3%
   Setup WNS, routed and extracted     -31.7 ps          +21.35 ps
   Hold WNS, routed and extracted      +11.4 ps          +5.45 ps
   Slew over 0.32 ns, routed           12 pins           38 pins
   ==================================  ================  ================

The r09 column's tree-repair count is from ``make cts`` at
``4fbdcf4`` (r09's settings, specification section 17.3), since r09
kept no count of its own. The hold buffers were counted by ``flow/report_hold.tcl`` on the tree's
database. The lower hold margin (12 ps against 20) removed most of the
buffers on shift paths. The scan chains were not stitched again by
clock-tree leaf.

ECO
---

The ECO repaired slew with 49 buffers on 38 nets and 12 resized cells,
setup with 5 resized cells and hold with one buffer, so 145 nets
changed. With only their wires removed, the router did not converge
around the kept wires:

.. code-block:: text

   eco: 145 nets changed and routed again
       Completing 70% with 1248499 violations.
       elapsed time = 00:09:48, memory = 30708.53 (MB).

r08's ECO had stopped the same way (over 790,000 violations at 30% of
the first pass). The run was stopped there, and the ECO now removes
every signal wire and routes again along the guides, as r09 did, whose
router ended with no violation (commit ``17f7af0``). The ECO's route
of r11 was not completed, and its route check did not run on it.
