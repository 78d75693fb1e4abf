.. ======================================================================
.. r17_release_1_1_mended.rst    ECO corner spacing at its cause, release run
.. ======================================================================

r17: corner spacing of the ECO route, and the release run
=========================================================

r16 left revision 1.1 open on 28 corner-spacing markers (10 deck
errors) between wires that the ECO routed and held wires of 1.0, and
its cone search had reused a net on 1.0's worst setup path. r17 worked
on both in a development build on r14's final database (the same
database as r16's, by checksum), and then ran the release run.

Development
-----------

Held metal without patch rectangles
    The route session turns every untouched net into special metal by
    walking its wire with the database's path iterator. That iterator
    does not return the routing's patch rectangles (DEF ``RECT``): the
    session held 1,120,689 shapes where the 1.0 wiring has 97,688 more.
    ``flow/eco_route_changed.py`` now reads them from the DEF, fails on
    a ``RECT`` line that it cannot parse, and holds 1,218,377 shapes.
    This was a real gap, but not the markers' cause: the same route with
    the rectangles held left 26 markers at the same places.

The markers' cause
    Every marker lies between a convex corner of a routed wire or via
    pad and a held shape on the next track, 0 to 8 nm apart along the
    track and 18 nm across it. The router holds the layer's spacing and
    end-of-line rules against special shapes but not CORNERSPACING.
    Tried and dropped, each on r16's patch of 11 cells:

    .. table:: Remedies for the corner-spacing markers in r17

       ==============================================  ==========================================
       Remedy                                          Result
       ==============================================  ==========================================
       Non-default rule of 21 nm spacing on M2, M3     130 router violations at the 12th
       for the routed nets                             iteration, not converging
       Held nets near the routed ones kept regular     The router's first iteration rips up and
       with their wires, guides from their shapes      routes again every regular net (495
                                                       violations, 22 GB); without guides the
                                                       nets failed (920 violations)
       Session copy of the tech LEF, M2 and M3         7 markers of 27; with the patch rectangles
       spacing table 20 nm at zero parallel run        held, 1 router violation that never cleared
       Patch on the routed shape, lengthened along     26 markers to 0 on the router's checker
       its track to run 1 nm beside the held shape     (one tiling); kept
       ==============================================  ==========================================

    ``flow/eco_corner_fix.py`` writes those patches into the routed
    nets' DEF entries; held metal never changes.

Tiling of the checker
    The router's checker works in gcell tiles. On the 24-cell trial
    below, the sign-off found one marker that the flow's grid missed,
    and a check in other tiles showed five that no other tiling showed.
    ``flow/eco_route_check.tcl`` now checks in the sign-off's three
    tilings (13.1/7, 17/7 and 21/7 um) and counts a marker that two of
    them find. A patch that ends short of its own net's next shape on
    the track shows as the net's own spacing marker; the fixer fills
    that gap in the next of up to three rounds.

The worst path of 1.0
    ``flow/eco_slack.tcl`` writes the setup slack of every driver pin of
    the 1.0 database (worst +15.90 ps, the sign-off's figure);
    ``_57486_/Y``, which r16's cones reused, is on the worst path. With
    a 10 ps margin and the SRAM outputs excepted (their read delay is
    0.218 ns at every load), the search found no other net with that
    function and copied the compare behind it from the SRAM outputs: 24
    cells, 68 changed nets. Two cells started inside SRAMs and the
    legalizer failed (DPL-0036); they now start beside the SRAM pin they
    read. The route stalled at 5 violations on ``net7596``, a held net
    over a new pin routed again that could not reach its own pin at
    ``_92792_/B1``; the stage now holds such a net after a first route
    of 16 iterations and routes once more, which ended clean (8 + 7.6
    min), and the fixer took 48 markers to 0 in the flow's tiling. Its
    sign-off in the development build:

    .. code-block:: text

       FAIL  slack   setup/func/SS: -0.30236 ns, u_counter3.u_macro/rd_out[52] to
                     u_counter.entry[58]$_DFFE_PP_/D; 121 of 17129 endpoints miss
       FAIL  electrical  slew/func/SS: 3 pins over; worst eco1_cell57359/A2 0.3944 ns
       FAIL  routing  rules/Corner_Spacing/M3: 1 ... net8691 and u_counter3.rdata[60]
       SIGNOFF FAIL tme_eco1 (not signed off): 26 passed; failed: routing, slack,
             electrical, record

    The copied compare, at the synthesized sizes and with long wires to
    the SRAM pins, is 302 ps slow, and the stage has no timing repair of
    new cells. The margin therefore stays empty (``ECO_SLACK_MARGIN``),
    the patch of 11 cells stands, and the cone report gives each reused
    net's slack.

Release run
-----------

The release run used r16's clone, whose 1.0 stages were built from a
clean checkout of ``b2ab891`` (databases with r14's checksums), moved
to each commit below; no input of the 1.0 stages changed. Three
attempts of ``make signoff SIGNOFF_RECORD=--record`` were made:

- ``bba15e1``: the slack report, cones (11 cells, 21 reused nets, each
  with its slack; ``_57486_/Y`` at 15.90 ps), patch and equivalence
  (``PASS equiv 6 of 6``) ran at 21:42 to 21:45; the route ended clean,
  and the checker then stopped on a Tcl error (an optional Rect from
  ``getBBox`` is not a command).
- ``d4f6a9f``: stopped by hand within a minute, to take the change
  below before the fixer ran.
- ``96498bf``: the run of record. The patch step was up to date from
  the first attempt (same scripts), so the stage ran from the route on.

An earlier ``make -n signoff`` in the same clone started a base
sign-off, since the recipe's ``$(MAKE)`` lines run under ``-n``; it was
stopped, and the run of record emptied its folder.

.. code-block:: text

   eco route: 22 held nets over new pins routed again
   eco route: 57472 nets held as 1218377 special shapes, 97688 of them patch rectangles
   eco route: 0 violations after detailed routing                 real 5m58.654s
   round 1: eco route check: 26 markers on routed nets found in two of three tilings (305 markers in all)
   round 1: eco corner fix: 26 patches (0 gap fills), 0 markers without one
   round 2: eco route check: 0 markers on routed nets found in two of three tilings (227 markers in all)
   eco route check: 0 markers on routed nets found in two of three tilings (227 markers in all)
   6_report                 Elapsed time: 4:02.82
   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of 1.0: SCAN SHIFT PASS, FOUR-STATE PASS, SLVT 12.23%, IR judged at the
         heavier load (workload), shift 10.165 mW 0.240%, capture 60.535 mW 1.613%
   SIGNOFF PASS tme_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks of 1.1: SCAN SHIFT PASS, FOUR-STATE PASS, SLVT 12.23%, workload 62.359 mW for IR,
         shift 10.165 mW 0.240%, capture 60.536 mW 1.613%; each fault run failed as it must
   signoff run signoff/tme.toml --release (four jobs, beside the own checks):
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/tme_eco1.toml --release (eight jobs, after make signoff):
   SIGNOFF PASS tme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first check round on the spliced DEF found the 26 markers, which is
the check seen to fail on a bad layout; after the patches it found none,
and neither did the sign-off (router's checker 0, deck 0, LVS pass).
The route-to-GDS part took 19 minutes and the patch part 2.5 minutes at
eight threads; with synthesis (1.5 minutes, unchanged since r16) the
stage takes about 23 minutes. ``make signoff`` took 101 minutes from
the route to the last own check.

.. table:: r17, revision 1.0 against revision 1.1, in ps where not stated

   =============================  =====================  =====================
   Figure                         1.0                    1.1
   =============================  =====================  =====================
   Cells added, removed, moved    (start)                11, 9, 0
   Nets rerouted                  (start)                67
   Setup SS, TT, FF (func)        +15.9, +180.6, +236.7  +11.95, +181.1, +236.9
   Hold SS, TT, FF                +6.8, +3.3, +3.8       +6.6, +3.8, +3.9
   Slew                           no pin over            no pin over
   Router's checker, deck, LVS    0, 0, pass             0, 0, pass
   IR drop                        1.57%                  1.57%
   Wall time, eight threads       84 min to GDS (r14)    about 23 min, ECO stage
   =============================  =====================  =====================

The worst setup path of both is ``u_counter3.u_macro/rd_out[60]`` to
``u_counter2.u_macro/wd_in[103]``; in 1.1 it carries the reused
``_57486_/Y`` load and arrives 4.0 ps later, as in r16. This stays open.

``make eco-handoff`` ran beside the 1.0 sign-off once the ECO's GDS
stood: 15 views, 119 checks, none failed, TAP map with IDCODE
0x2A7E0001, chain description equal to 1.0's; 14 min 14 s at four
threads.
