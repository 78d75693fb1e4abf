.. ======================================================================
.. r20_input_hold_margin.rst    Input hold margin on a development route
.. ======================================================================

r20: the input hold margin, development route
=============================================

r19 missed the release's hold goal at FF on the input ``desc_valid``
(+1.9 ps against +3.3 ps). Commit ``eb37cb4`` makes the flow's SDC hold
every input 10 ps earlier than sign-off (specification, section 16.1).
r20 built that commit from the floorplan to GDS in the development
build, at eight threads, with nothing else changed, and ran
``signoff run --only slack,goals`` on it. It is not a release run: the
development build was not empty and the clone was the working checkout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   hold buffers    637: 109 on scan paths (109 chains), 528 on functional paths (520 chains)
   fail setup/func/SS: -0.006662 ns (at least 0), u_post.posting_valid$_SDFF_PP0_/QN to u_template0.u_macro/wd_in[12]; 3 of 17129 endpoints miss, by 0.01298 ns in all
   pass hold/func/SS: 0.012065 ns (at least 0), scan_in[0] to u_post.list_entry[891]$_SDFFCE_PN0P_/SI
   pass hold/func/TT: 0.008617 ns (at least 0), scan_in[0] to u_post.list_entry[891]$_SDFFCE_PN0P_/SI
   pass hold/func/FF: 0.00528 ns (at least 0), u_map_cache.slot_map[3][217]$_DFFE_PP_/QN to u_arrival1.u_macro/wd_in[54]

The input paths now clear the hold goal: the worst hold is +5.3 ps at
FF, on a register-to-macro path, and +8.6 ps at TT. The inputs took 118
more hold buffers than in r19 (637 in all, 109 on scan links), inside
the goal of 800. Setup at SS now misses by 6.7 ps on three endpoints of
the template write from ``u_post.posting_valid`` to ``u_template0``,
the path that r19 met with +0.08 ps. The global route's estimate put
the worst setup at +39.3 ps, so this path lost about 46 ps to
extraction, more than the 40 ps setup margin. The path crosses about
110 um from the posting unit to the template macro and ends through an
``INVx1`` driving 9.9 fF.

.. table:: r19 and r20

   ===============================  ======================  ======================
   Figure                           r19 (``9346936``)       r20 (``eb37cb4``, dev)
   ===============================  ======================  ======================
   Hold buffers, scan links / all   109 / 519               109 / 637
   Hold, SS / TT / FF               +7.1 / +9.5 / +1.9 ps   +12.1 / +8.6 / +5.3 ps
   Setup, SS                        +0.08 ps                -6.7 ps (3 endpoints)
   Detailed route                   50 min, 0 violations    50 min, 0 violations
   ===============================  ======================  ======================

Not run on r20: every other check of the command, the own checks and
the hand-off. The template write needs a cure at its cause (a stronger
driver or a repeater on the 110 um crossing, or the posting side's
register placed nearer the macro) before the next release run.
