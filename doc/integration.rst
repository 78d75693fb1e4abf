.. ======================================================================
.. integration.rst    Integration notes for the chip team
.. ======================================================================

=================================
Meizhou-TME integration notes
=================================

1. Block
========

Meizhou-TME is delivered as one hard block, ``tme``, in ASAP7 with its
own clock trees, power grid, scan chains, memory BIST and test access
port. The NIC carries it twice, one instance for each 400G port, and
both instances use the same views. What is seen at the ports and
registers is given in the Meizhou-TME interface specification. The
design, floorplan and clocking are given in the Meizhou-TME
specification.

The block is at revision 1.1, which differs from revision 1.0 only as
section 13 states. Every figure names the run that produced it. Figures
of runs up to r14 are those of the layout of release 1.0, which the
release run r14 (runs/r14_release_run.rst) built the same as r13.

2. Hand-off views
=================

``make handoff`` builds every view from the final database of a flow
run into ``build/handoff/`` and reads each one back before it writes the
manifest. ``HANDOFF_SOURCE`` names the run's results folder and
defaults to the repository's own build. The views are listed below.

.. table:: Hand-off views

   ================  ==========================  ======  ========================================  ==============================================
   View              File                        Corner  Made by                                   Checked by
   ================  ==========================  ======  ========================================  ==============================================
   Layout            ``tme.gds``                 --      Flow's GDS stage, copied                  Every DEF component streamed once, one top
                                                                                                   cell, layout inside the outline, every cell
                                                                                                   but the SRAMs drawn
   Routed database   ``tme.odb``                 --      Flow's final stage, copied                Every cell placed, every signal net routed,
                                                                                                   same components as the DEF and the netlist
   Netlist           ``tme.v``                   --      Flow's final stage, copied                Links against the libraries; every instance
                                                                                                   is in the database under the same master
   DEF               ``tme.def``                 --      Flow's final stage, copied                Read by the layout and abstract checks
   Abstract          ``tme.lef``                 --      ``write_abstract_lef``, every used layer  Read beside the technology LEF alone: class,
                                                         blocked                                   size, a pin of the right direction on the
                                                                                                   edge for every port, supply pins on M9,
                                                                                                   M1 to M7 blocked
   Parasitics        ``tme_ss.spef``             SS      ``extract_parasitics`` (OpenRCX)          Reads onto the netlist; every driver with a
                                                                                                   load annotated
   Parasitics        ``tme_ff.spef``             FF      Copy of ``tme_ss.spef``                   As ``tme_ss.spef``
   Timing model      ``tme_ss.lib``              SS      ``write_timing_model``, func mode, only   Every port and arc kind present; clock tree
                                                         the SS libraries loaded                   paths equal to the netlist's latencies with
                                                                                                   an ideal clock edge
   Timing model      ``tme_ff.lib``              FF      ``write_timing_model``, func mode, only   Every port and arc kind present; clock and
                                                         the FF libraries loaded                   output arcs under 0.8 of the SS model's
   Constraints       ``tme_func.sdc``,           SS, FF  Mode SDC read on the routed database      Reads onto the netlist without complaint and
                     ``tme_shift.sdc``,                  with both corners, written by             gives the same worst setup and hold slack at
                     ``tme_capture.sdc``,                ``write_sdc``                             both corners as the source SDC
                     ``tme_bist.sdc``
   Scan chains       ``tme_scan_chains.txt``     --      Traced from scan_in to scan_out in the    Equal to a new trace of the final database,
                                                         final database (``make handoff-chains``)  which must equal the stitch's chain file;
                                                                                                   every cell named is in the netlist
   TAP map           ``tme_tap.txt``             --      Written by hand                           Codes, lengths and fields against the RTL and
                                                                                                   the interface specification; its BIST steps
                                                                                                   simulated on the TAP and BIST controller
   Manifest          ``MANIFEST``                --      Source database, revision, SHA-256 of     ``sha256sum --check`` of every view
                                                         each view
   ================  ==========================  ======  ========================================  ==============================================

Each timing model is written in a session of its own that loads only
its corner's libraries. With both corners loaded, the fast model took
the slow clock-to-output delays, which would hide a hold miss at the
chip. The models are written from the func SDC with
``set_driving_cell`` and ``set_timing_derate`` removed, because
``write_timing_model`` adds the delay of the cell that drives ``clk``
to every arc, and the chip applies its own drivers and derates. The
kit's OpenRCX rules hold a single RC model, so the two SPEF files are
the same extraction.

The mode SDC files count each port budget from the clock pin of the
register that the routed block's tree reaches at its mean arrival
(``-reference_pin``), and hold the test controls by case analysis on
register pins. They apply to the netlist with the SPEF files, and not
to the timing models, which lack those pins.

``make handoff-fault`` plants one fault in a copy of each view and
requires its check to fail with the expected line, and then runs every
check on an empty folder. The faults are: an outline that the layout
overhangs, the placed database and the synthesized netlist handed over
as the final ones, a pin dropped from the abstract, a loaded net
dropped from the SS SPEF, the SS model shipped as the FF one, an SS
model written with the driving cells, a reference pin that the
netlist lacks, a capture SDC with a faster clock, two flops swapped in
the chain description, a flop dropped from the stitch's chain file, a
TAP map with a wrong code and too short a BIST wait, and a view
changed after the manifest.

The chain description and the TAP map are also kept in the repository
(``handoff/``). ``make handoff`` fails when the committed chain
description differs from the final database, and ``make
handoff-chains`` renews it from a new run. The hand-off of the release
run r14 is listed in runs/r14_release_run.rst. The views of release
1.1 were built from its ECO database by ``make eco-handoff`` into
``build/handoff_eco1/``, with the same checks (section 13).

3. Outline and pins
===================

The die is 232.092 by 157.140 um (36,471 um2, runs r13 and r14), a
3:2 rectangle (the core 227.772 by 152.820 um, 1.4905:1), with the core
2.16 um inside each edge. r09 to r12 had a die 1.62 um wider; the core
lost 30 sites of width in r13 for the 54% utilisation of the
requirements. The pins are placed
by side according to the data flow, spread evenly over a span of each
edge on the routing tracks. They are listed below with the spans that
the pin script gives on this outline, measured along the edge from the
south-west corner.

.. table:: Pin sides

   =====  ============================================================  ====  =====  ==============
   Side   Ports                                                         Pins  Layer  Span (um)
   =====  ============================================================  ====  =====  ==============
   West   ``desc_*``                                                    130   M4     4.7 to 152.4
   North  ``post_*``                                                    130   M5     6.6 to 117.8
   East   ``cpl_*`` (lower part), ``dma_*`` (upper part)                196   M4     4.6 to 152.6
   South  ``ring_*``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,   60    M5     6.9 to 116.6
          ``scan_*``, then ``clk`` and ``rst_n`` at the centre
   =====  ============================================================  ====  =====  ==============

The exact pin positions are those of the LEF. Signals inside the block
use M2 to M7. M8 and M9 carry power over the whole block, so no chip
signal can be routed across it. The eastern halves of the north and
south edges hold no pins.

4. Clocks
=========

The block has three clock inputs, asynchronous to each other in
functional operation. Each must come from the source given below.

.. table:: Clock sources

   ============  ==========  ===========================================================
   Port          Frequency   Source at the chip
   ============  ==========  ===========================================================
   ``clk``       850 MHz     NIC core clock. In shift, the tester clock at 100 MHz
   ``ring_clk``  200 MHz     Configuration ring clock. In shift, the same tester clock
                             as ``clk``, from one timing
   ``tck``       50 MHz      Chip JTAG clock
   ============  ==========  ===========================================================

In shift mode ``clk`` and ``ring_clk`` must come from one tester timing
with the same edge, because chains pass between the two domains through
lockup latches. The two links through those latches are timed in shift
as paths of that one timing, setup and hold, and ``scan_en`` is timed
there as an input with the 4 ns budget of every port in shift (table
below). ``tme_shift.sdc`` of the hand-off carries both checks. In run
r25 the links leave at least 4.3 ns of setup and 4.8 ns of hold at
every corner, so the skew between the two clock ports in shift must
stay within 4 ns. At-speed capture needs two ``clk`` pulses at
850 MHz, which the chip's clock control supplies. The block contains no divided
or generated clock.

The insertion delay of each tree is given by the timing models. In run
r09 the ``clk`` tree had a latency of 282.5 ps and a skew of 58.7 ps at
SS, in r12 278.4 ps and 59.0 ps, and in r14 (the release run)
281.1 ps and 61.3 ps. The port budgets
are external delays counted from the mean arrival of the clock at the
port registers, so the chip aligns its own registers with the model's
clock tree path. The budgets that the chip must meet are listed below.

.. table:: External budgets

   ===========================  ============  ===========  ============
   Ports                        Clock         Input        Output
   ===========================  ============  ===========  ============
   ``desc_*``                   ``clk``       765 ps       765 ps
   ``post_*``                   ``clk``       530 ps       530 ps
   ``dma_*``, ``cpl_*``         ``clk``       590 ps       590 ps
   ``ring_*``                   ``ring_clk``  2 ns         2 ns
   ``tms``, ``tdi``, ``tdo``    ``tck``       8 ns         8 ns
   Every port in shift          tester        4 ns         4 ns
   ===========================  ============  ===========  ============

5. Resets and power-up
======================

Each clock domain has its own reset, and what each does alone is given
in the Meizhou-TME interface specification, section 10. ``rst_n`` and
``ring_rst_n`` pass two-flop synchronizers in their domains, so they
may come from any source. ``trst_n`` clears the TAP asynchronously. The
minimum pulse widths are listed below.

.. table:: Reset pulse widths

   ===============  ==================  ============================================
   Reset            Minimum low time    Condition
   ===============  ==================  ============================================
   ``rst_n``        4 ``clk`` cycles    ``clk`` running, 4.7 ns at 850 MHz
   ``ring_rst_n``   4 ``ring_clk``      ``ring_clk`` running, 20 ns at 200 MHz
                    cycles
   ``trst_n``       20 ns               Asynchronous, ``tms`` held high across the
                                        release
   ===============  ==================  ============================================

The order at power-up is fixed, because test mode bypasses the reset
synchronizers and the core's configuration handshake reads the ring
side. The chip must follow the steps below.

1. Hold ``trst_n``, ``rst_n`` and ``ring_rst_n`` low while the supply
   ramps.
2. Start ``clk`` and ``ring_clk``. The TAP is reset by ``trst_n`` low
   without ``tck``.
3. Keep ``rst_n`` low until ``ring_rst_n`` has been low for at least
   four ``ring_clk`` cycles and ``rst_n`` itself for four ``clk``
   cycles.
4. Release ``rst_n`` and ``ring_rst_n`` in either order. ``trst_n``
   may be released at any time after step 2, with ``tms`` high.
5. Wait for ``desc_ready`` and ``post_ready``, which rise about 67
   ``clk`` cycles after the first edge that samples ``rst_n`` high,
   then write CONTROL over the ring if a value other than the default is
   wanted.

A core released before the ring reset has acted can take the ring's
unknown handshake state for a configuration write (four-state run on
the synthesized netlist). The block has no reset of its own on that
path. A CONTROL value other than the default must be written again
after every core reset.

6. Data ports
=============

The four valid/ready ports follow the Meizhou-TME interface
specification, sections 2 to 6. The parser may drive ``desc_*`` straight
from its logic, since the block puts the descriptor into a capture
register at its west edge. Every ready output is a register, and
``dma_ready`` and ``cpl_ready`` drive only the output registers' load
selects and queue pointers inside the block.

An event never leaves ahead of a DMA write produced before it. The DMA
engine must therefore accept writes without waiting for a completion
event, or both ports stop. With ``dma_ready`` low, events stay behind
the waiting writes, and ``desc_ready`` falls once the block's nine DMA
credits are used and its skid buffer is full. With ``cpl_ready`` low,
both ``desc_ready`` and ``post_ready`` fall once the eight-entry event
queue and the completion queue behind it are full.

7. Configuration
================

The block is configured through a daisy-chained register ring on
``ring_clk``. The frames and registers are given in the Meizhou-TME
interface specification, section 11. Each node acts on a frame whose
hop count is 0 on arrival and forwards every byte one ``ring_clk``
cycle later, with the hop count decremented. A node is therefore
addressed by its position on the ring, the first node after the ring
master taking hop count 0. Both instances return the same RING_ID, so
the chip addresses them by their positions alone. The ring ports run on
``ring_clk`` alone and need no relation to ``clk``.

8. Test access
==============

8.1 Scan
--------

Scan runs through the TAP. The SCAN instruction holds test mode, which
bypasses the reset synchronizers so that the tester drives ``rst_n``
and ``ring_rst_n`` directly. A scan session follows the steps below.

1. Reset the TAP with ``trst_n`` (or five ``tck`` cycles with ``tms``
   high).
2. Load the instruction register with ``0010`` (SCAN) and stay in
   Run-Test/Idle.
3. Drive ``clk`` and ``ring_clk`` from one tester timing at 100 MHz.
4. With ``scan_en`` high, shift for the length of the longest chain in
   the chain description.
5. With ``scan_en`` low, apply two ``clk`` pulses at speed for a
   transition pattern, or one slow pulse for a stuck-at pattern.
   ``scan_en`` must fall at the port at least 3.5 ns before the first
   of those pulses. It may change at the last shift edge itself.
6. Shift the response out while the next pattern shifts in.
7. Leave by a TAP reset, which clears test mode.

The sixteen chains have their own ``scan_in`` and ``scan_out`` ports.
In runs r19, r21 and r25 they hold 478 to 479 flops each (7,651 in
all) and two lockup latches, both in one chain (chain 4 in r21 and
r25, whose chains are those of r21) where it passes the
``ring_clk`` flops. The chains follow the clock tree, so their order
differs from that of releases 1.0 and 1.1 (section 14). Each ``scan_out`` is driven by a buffer at
its port, with the repeaters that the repair put on the wire from the
chain's last flop. Every scan flop has only an inverting output, so the chain
description gives the inversion parity of every cell and chain. In
functional operation ``scan_en`` must be low.

The gap of step 5 comes from the shift check of ``scan_en``. In run
r25 its path from the port to the farthest enable pin
(``u_egress.dma_queue[478]``) had 2.71 ns of slack at SS with the 4 ns
budget in the 10 ns period, so it needs 3.29 ns from the port's edge
to the next clock edge, the 300 ps of setup uncertainty included, and
the 3.5 ns of step 5 leave 0.2 ns beyond that. Its hold with an
external delay of 0 has 142 ps to spare at SS and 61 ps at FF.

8.2 Memory BIST
---------------

A BIST run applies March C- to all twelve macros at once at the ``clk``
rate, so ``clk`` must run at 850 MHz for an at-speed test. The
instruction codes, register lengths, the BIST_STATUS fields and the
start and status procedure with its ``tck`` sequences are given in the
TAP map (``tme_tap.txt``). The run takes 2,560 ``clk`` cycles of March
operations, and done rises at most 2,568 ``clk`` cycles after the
request, which is 3.02 us or 151 ``tck`` cycles at 50 MHz. The map's
procedure waits 200 ``tck`` cycles in Run-Test/Idle before it reads the
results.

A run is fenced from traffic. Both readies are low from the start until
the run has ended and the bins have been cleared again, and traffic in
flight at the start is discarded. The NIC must hold its traffic, or
accept its loss, while a run is in progress. The applied configuration
is kept across a run. A core reset clears the results, so BIST_STATUS
must be read before ``rst_n`` is asserted.

9. Power
========

9.1 Supply current
------------------

The block has one supply, VDD at 0.63 V at the slow corner, and its
ground VSS. The sign-off power runs of run r09 give the currents below,
each rail carrying the block's whole current. The SRAM power rests on
the kit's abstract views, so these figures are estimates.

.. table:: Supply current per rail

   ==================================  ==========  ===========  ========================
   Load                                Power       Current      Current at 1.25 times
   ==================================  ==========  ===========  ========================
   Fragment workload (run r09)         62.27 mW    98.8 mA      123.6 mA
   Memory BIST (run r09)               61.17 mW    97.1 mA      121.4 mA
   Fragment workload (run r12)         62.33 mW    98.9 mA      123.7 mA
   Memory BIST (run r12)               61.06 mW    96.9 mA      121.1 mA
   Fragment workload (run r14)         62.36 mW    99.0 mA      123.7 mA
   Memory BIST (run r14)               61.12 mW    97.0 mA      121.3 mA
   ==================================  ==========  ===========  ========================

The current is the power divided by the supply. The workload was the
heavier load in r09, so the drop is judged at its power. Its static
drop was 1.44% (9.1 mV) in r09, against the block's share of 2.4% at
the load. In r12 the worse rail dropped 1.44% (9.1 mV) at the workload,
and in r14, on the core 30 sites narrower, 1.57% (9.9 mV).

9.2 Bumps and feed points
-------------------------

VDD and VSS reach the block from bumps on a 48 um grid centred on the
die, alternating in a checkerboard. On this outline the grid has five
columns and three rows, eight bumps for VDD and seven for VSS. Each
16 um pad feeds the 2 um M9 straps of its net that pass under it, at
three points on each strap, 6 um apart. The bumps are listed below, with
the coordinates of their centres from the die's south-west corner.

.. table:: Bumps

   ======  ===========  =====================  ====================================
   Net     y (um)       x (um)                 M9 straps fed per bump, x (um)
   ======  ===========  =====================  ====================================
   VDD     30.57        20.86, 116.86, 212.86  3, at x - 6.9, x - 0.9, x + 5.1
   VSS     30.57        68.86, 164.86          2, at x - 3.9, x + 2.1
   VSS     78.57        20.86, 116.86, 212.86  2, at x - 3.9, x + 2.1
   VDD     78.57        68.86, 164.86          3, at x - 6.9, x - 0.9, x + 5.1
   VDD     126.57       20.86, 116.86, 212.86  3, at x - 6.9, x - 0.9, x + 5.1
   VSS     126.57       68.86, 164.86          2, at x - 3.9, x + 2.1
   ======  ===========  =====================  ====================================

The average current per bump at the r09 workload is 12.4 mA for VDD
and 14.1 mA for VSS, and 15.4 and 17.7 mA at 1.25 times. The current of
each bump in r12 and in r14 (99.0 mA over eight and over seven bumps)
is the same to 0.1 mA. The bump grid and the feed points are the same
on r14's outline (``make bumps``). Each instance must be
placed with its pads on the chip's bump grid. ``make bumps`` prints the
feed points for the sign-off configuration from the floorplan.

In a hierarchy the drop limit is shared out between the levels, because
their drops add. The block's share is a static drop of 3% per rail at
1.25 times its heavier load, which is 2.4% at the load itself, counted
from the bump pads to the cells. The drop in the package, the bumps and
any chip-level metal ahead of the pads is the chip's share and must fit
in the rest of the chip's limit.

10. Macro power and test loads
==============================

10.1 Macro power in the power runs
----------------------------------

The power check of the sign-off command computes each instance's power
from the SS Liberty and the activity of the simulated run. It then adds
the specification's per-macro figure (``power.macro_mw`` of the limits
file: 2.0 mW for each ``fakeram7_64x256`` and ``fakeram_256x128``, 1.0 mW
for each ``fakeram7_128x64``) to every macro instance, whether or not
the run accesses it. The twelve macros therefore add 18 mW to every run.
This comes on top of the macros' own Liberty figure, which is the
energy of every clock edge plus leakage, 29.2 mW for the twelve at
850 MHz. The ir check draws the same total from the grid.

This was read in ``signoff help layout`` (the ``[power]`` settings, where
``macro_mw`` is added to each instance of the macro) and in the check's
report of the workload run on r11's routed database before the ECO stage,
whose instance powers in ``power/instances.tsv`` add up to 44.13 mW
against its ``power_mw`` of 62.13 mW.

Both runs carry the same 18 mW, so their order is set by the logic
alone. The accesses per core cycle of each macro were read from the
activity of the same two runs, as the share of the run for which the
macro's ``ce_in`` is high. They are listed below.

.. table:: Macro accesses per core cycle over the power runs

   ========================  ========  ========  ==============  ========
   Macros                    Each      BIST run  Workload run    BIST
                                                                 window
   ========================  ========  ========  ==============  ========
   ``u_bucket0``, ``1``      2.0 mW    0.134     0.093           1.000
   ``u_template0``, ``1``    1.0 mW    0.198     0.611           1.000
   ``u_arrival0`` to ``3``   1.0 mW    0.192     0.481           1.000
   ``u_counter0`` to ``3``   2.0 mW    0.331     0.305 to 0.325  1.000
   Weighted sum                        4.35 mW   6.08 mW         18.0 mW
   ========================  ========  ========  ==============  ========

With each macro's figure weighted by these rates, the workload run
draws 50.51 mW and the BIST run 47.63 mW in r19 (50.43 and 47.47 mW in
r14), so the workload run remains
the heavier of the two. Both are averages over the whole run, with
reset, traffic, TAP access and idle cycles included (2.46 us and
22.2 us). Inside its March sequences the BIST accesses every macro in
every cycle. Over 400 such cycles (the BIST window of
``make test-power``) the block draws 61.94 mW with a drop of 1.387%
(r19), which is more than either run draws when weighted, but less
than the drop of 1.417% computed for the workload with every macro at
its full figure.

10.2 Scan test loads
--------------------

Scan testing can set the drop ahead of mission mode, as described in
LSI test design and its automation, advanced topics, section on test
techniques for low-power design, part 2 (power problems in scan-based
test). The loads of scan shift and of the at-speed capture were
therefore measured on the final netlist of release 1.2 (run r19).
``make test-power`` simulates sixteen loads of random fill on all
sixteen chains, each followed by the launch and capture pulses at
850 MHz, and four loads each followed by 100 shift cycles at 100 MHz.
Power comes from the activity of every pin in the window, with the
extracted parasitics at the SS corner, and the drop from the grid and
the bump feed points of the sign-off configuration. Each macro adds
its figure times its accesses in the window. The results are given
below with the two power runs of the sign-off command.

.. table:: Test loads against the mission loads (SS, 0.63 V, r19)

   ==============  ========  ========  =========  ========
   Load            Clock     Window    Weighted   Drop,
                                       power      weighted
   ==============  ========  ========  =========  ========
   BIST run        850 MHz   22.2 us   47.63 mW   1.237%
   Workload run    850 MHz   2.46 us   50.51 mW   1.323%
   BIST window     850 MHz   470 ns    61.94 mW   1.387%
   Shift, worst    100 MHz   1.0 us    10.16 mW   0.213%
   of 4
   Capture, worst  850 MHz   2.35 ns   68.98 mW   1.453%
   of 16
   Capture, mean   850 MHz   2.35 ns   53.52 mW   1.302%
   Capture bound   850 MHz   2.35 ns   115.38 mW  2.312%
   ==============  ========  ========  =========  ========

The sixteen capture patterns spread from 48.4 to 69.0 mW and from
1.239 to 1.453% of drop. The sign-off command's own figures for the
workload are 62.43 mW and 1.42%, with every macro at its full figure.
The worst capture patterns and the BIST window load the block more
than the workload does, so the drop during test is set by the capture
pulses.

The capture bound is an upper limit for any load, not a sample. It
takes the pattern whose measured switching is scaled most, and counts
every one of the 7,560 scan flops on ``clk`` changing at both pulses
(15,120 changes, against 1,068 measured in that pattern), every clock
gate open, and every macro accessed at its full figure in both cycles.
The data switching it adds is the smaller of the measured switching
times that ratio and every pin changing once at each pulse. Leakage
(2.4 mW) and the macros' Liberty power (27.5 mW) are added unchanged.
That load, 115.4 mW, drops 2.312%, inside the block's 2.4% at the load.
Like the measured windows, the bound counts each pin's changes in the
simulation without glitches, so a glitch power beyond it is not
covered.

Shift with random fill at 100 MHz draws 10.16 mW, of which about
2.4 mW is leakage. The rest scales with the shift clock and would reach
the heaviest mission load only near 749 MHz.

The figures above are those of r19. The release run of 1.2, r21
(runs/r21_release_1_2.rst), laid the block out again after the bind's
comparators changed, and ``make test-power`` on its final netlist gave:

.. table:: Test loads of release 1.2 (SS, 0.63 V, r21)

   ==============  ========  ========  =========  ========
   Load            Clock     Window    Weighted   Drop,
                                       power      weighted
   ==============  ========  ========  =========  ========
   BIST run        850 MHz   22.2 us   47.48 mW   1.298%
   Workload run    850 MHz   --        50.20 mW   --
   BIST window     850 MHz   470 ns    61.86 mW   1.420%
   Shift, worst    100 MHz   1.0 us    10.10 mW   0.314%
   of 4
   Capture, worst  850 MHz   2.35 ns   61.15 mW   1.714%
   of 16
   Capture, mean   850 MHz   2.35 ns   54.16 mW   1.437%
   Capture bound   850 MHz   2.35 ns   115.09 mW  4.215%
   ==============  ========  ========  =========  ========

The bound of r21 exceeds the block's 2.4% at the load. Its power is
that of r19 (115.1 against 115.4 mW), but its worst node, on VSS at
(170.7, 111.2) um beside the arrival banks, drops 26.6 mV against
14.6 mV in r19: the new placement puts more switching capacity where
the grid is weak on VSS. The cause in the grid was not traced. The
measured patterns stay within 2.4% (worst 1.714%), but they are
samples, so for release 1.2 the rule below holds as a bound only for
r19's layout, and stays open for r21's (``capture_bound`` in
``signoff/pending``).

Release 1.2.1 keeps r21's netlist, placement and grid and adds two
gates by an ECO. ``make test-power`` on its final netlist (run r25)
gave shift worst 10.10 mW and 0.314%, capture worst 61.14 mW and
1.713%, capture mean 54.16 mW and 1.434%, and a bound of 115.08 mW and
4.213% (pattern 4), so what is said of r21 here holds for it.

The tester's rule follows from these figures. Shift at the
specification's 100 MHz, where random fill may be used. After each
load, apply one launch and one capture pulse of ``clk`` at 850 MHz
(launch on capture), then shift again. Under that rule no load can
drop more than 2.312% in the block of r19's layout, however it is
filled; in release 1.2 (r21) the bound is 4.215%, and 4.213% in
release 1.2.1, so a random fill
is covered only by the sixteen measured patterns (worst 1.714%). A longer
burst of at-speed pulses after a load was not measured and is not
covered by the bound. Where the chip's budget cannot take the block's
share of 2.4% during capture, a fill that changes fewer flops is
needed, such as the adjacent fill of the same reference, part 3
(control of power in scan-based test). Its load was not measured.

11. Known limits
================

Release 1.0 was signed off by run r14 (``SIGNOFF PASS``,
runs/r14_release_run.rst) and release 1.1 by run r17
(runs/r17_release_1_1_mended.rst). Release 1.2 is signed off by run
r21 (runs/r21_release_1_2.rst): ``SIGNOFF PASS tme: 28 passed``,
``--release`` 29 passed, every own check passed; its capture-drop bound
misses the block's 2.4% (section 10.2). Its first release run, r19,
failed on two goals. Release 1.2.1 is signed off by run r25
(runs/r24_release_1_2_1_eco.rst): ``SIGNOFF PASS tme: 29 passed``,
``--release`` 30 passed, every own check passed, with the same
capture-drop miss. The limits known at the hand-off of release 1.2.1
are listed below with their figures and the runs that gave them. Those of release 1.1 are given in the
Meizhou-TME specification, section 20.8.

.. table:: Known limits

   ================================  ==============================================  ==================
   Limit                             Figure                                          Run
   ================================  ==============================================  ==================
   Setup at SS in func, capture      +21.9 ps, from ``u_bucket1.u_macro`` through    r25
   and bist                          the bind's way compare into ``u_template0``
   Hold                              +7.2 ps at FF in shift, capture and bist,       r25
                                     ``u_mbist`` into the typical-only view of
                                     ``u_counter3``
   Scan capture drop                 1.713% worst of sixteen patterns, bound of      r25, ``make
                                     4.213%, over the block's 2.4% (section 10.2)    test-power``
   Throughput with bursts of         1.318 cycles per fragment with 32 misses in a   bench ``workload``
   map-cache misses                  row, against 1.0
   Placed cells                      55,714, against about 48,000 planned            r25
   Power-up order                    ``rst_n`` released before the ring reset has    four-state run
                                     acted leaves the configuration unknown
   SRAM views                        Typical timing and power only, empty GDS        every run
                                     cells: SRAM paths, power and drop are
                                     estimates
   Parasitics                        One RC model for both corners                   every run
   Timing models                     func mode only, without the derates             every run
   ================================  ==============================================  ==================

The SRAM paths take a 10% derate in every mode, because their views are
typical only. The layout check of the hand-off holds the SRAMs only to
their placements, since the kit draws nothing inside them.

12. Two engines
===============

The NIC places the same block twice, one instance for each 400G port.
The instances share no logic and have their own ports. The points that
concern both are listed below.

.. table:: Two instances

   ===================  =====================================================================
   Item                 Arrangement
   ===================  =====================================================================
   Clocks               Each takes the clock of its port. The two ``clk`` inputs may differ
                        in phase.
   Ring                 Both may sit on one ring, addressed by their positions.
   TAP                  Both return the same IDCODE, ``0x2A7E0001``. They may be placed in
                        series on the chip's JTAG chain, with one in BYPASS while the other
                        is used.
   Scan                 Sixteen chains each. The chip may route all 32 or join them, with
                        both instances clocked from one tester timing in shift.
   Power                Each instance is fed from the bumps over it and has its own share of
                        the drop, as in section 9.
   Placement            Each instance must have its pads on the bump grid. The parser side
                        is west, so a mirrored instance puts it on the east.
   ===================  =====================================================================

13. Changes from 1.0 to 1.1
===========================

Revision 1.1 changed two behaviours of the block and nothing at its
ports, ring registers, clocks, resets or macros. Release 1.1 built it
as an ECO on the final database of release 1.0, which kept the outline,
the pins, the clock trees and the scan chains of 1.0 and moved none of
its cells (the Meizhou-TME specification, section 20). Release 1.2
builds revision 1.1 on a new layout of the same outline. The changes
are listed below.

.. table:: Changes from 1.0 to 1.1

   ===========  ============  ============  ===========================
   Change       Revision 1.0  Revision 1.1  Interface specification
   ===========  ============  ============  ===========================
   Cause order  2, 3, 5, 4    2, 5, 3, 4    Section 6
   IDCODE       0x1A7E0001    0x2A7E0001    Section 12
   ===========  ============  ============  ===========================

The cause order decides which error a later fragment reports when it
fails several checks. It matters when a template handle is freed and
bound again and a late fragment of the old message then arrives. With
the handle bound to a message of four partitions, a fragment of the old
message with partition 9 and another source rank reported
PARTITION_RANGE in revision 1.0, which points at the sender of the new
message. Revision 1.1 reports SOURCE_MISMATCH. In both revisions such a
fragment changes no state and produces no DMA write.

What the chip team must do when it moves from revision 1.0 to 1.1 is
listed below.

.. table:: Actions for revision 1.1

   ================  ================================================================
   Area              Action
   ================  ================================================================
   Ports, timing     None. Pins, outline, clocks, resets, external budgets and the
                     power feed are those of sections 3 to 5 and 9.
   Views             Take every view from one hand-off of revision 1.1, and mix no
                     view of revision 1.0 with them. The views of release 1.1 are
                     those of ``make eco-handoff`` at ``96498bf`` (section 2).
   Tester            Expect IDCODE ``0x2A7E0001``. Scan pattern responses must be
                     computed on the netlist of 1.1, because the logic in front of
                     two scanned flops changed. Release 1.1 kept the chains and the
                     chain description of 1.0. Release 1.2 stitches its chains
                     again after the clock tree, so its own chain description
                     applies.
   Software          Read IDCODE to tell the revisions apart, and expect
                     SOURCE_MISMATCH for a late fragment that fails both the
                     source and the range check. Deliver every fragment exactly
                     once, because a copy that arrives after a message of the
                     same context and rank has bound its handle again is
                     counted against the new template.
   ================  ================================================================

The figures of release 1.1 are given in the Meizhou-TME specification,
section 20.8. Its worst setup slack at SS was 4.0 ps smaller than that
of release 1.0 (+11.95 ps), and run r17 signed off both releases.

14. Release 1.2
===============

Release 1.2 is revision 1.1 on a new layout of the same outline, pins,
macros and limits. Its function, ports, ring registers, TAP map and
IDCODE (``0x2A7E0001``) are those of release 1.1. Its scan chains were
stitched again after the clock tree (the Meizhou-TME specification,
section 13.1). What the chip team must do when it moves from release
1.1 to 1.2 is listed below.

.. table:: Actions for release 1.2

   ================  ================================================================
   Area              Action
   ================  ================================================================
   Views             Take every view from the hand-off of release 1.2 (``make
                     handoff``, section 2), and mix no view of 1.1 with them.
   Scan patterns     Generate the patterns again from the netlist and the chain
                     description of 1.2 (``handoff/tme_scan_chains.txt``). The
                     patterns of 1.1 do not apply, because the chains hold the same
                     flops in another order. Chain lengths, lockup latches and
                     inversion parities are the same in both, so a flush test
                     passes on both and cannot tell them apart.
   Test power        Keep to the rule of section 10.2.
   ================  ================================================================

The block's IDCODE is the same in releases 1.1 and 1.2, since the
revision is the same. A tester therefore tells the two layouts apart
from the chip's own identification, which the chip team must change
with the layout, or from the first pattern of the 1.2 set. Because
every chain holds its flops in another order, the response of 1.1 to a
1.2 pattern differs at the first unload compare. That response was
reasoned from the chain descriptions and was not simulated.

15. Release 1.2.1
=================

Release 1.2.1 is release 1.2 with the status crossing kept whole
through a core reset (the Meizhou-TME specification, section 12) and
with the scan links and ``scan_en`` timed in shift (section 8.1). Its
layout is that of release 1.2's netlist, with the outline, pins,
macros, placement, clock trees and scan chains of release 1.2, and the
status mend added by an ECO of two gates (specification, section 20).
Its ports, ring registers, TAP map and IDCODE (``0x2A7E0001``) are
those of release 1.2. The actions below apply when the chip moves from 1.2 to
1.2.1.

.. table:: Actions for release 1.2.1

   ================  ================================================================
   Area              Action
   ================  ================================================================
   Views             Take every view from the hand-off of release 1.2.1, and mix no
                     view of 1.2 with them. ``tme_shift.sdc`` times ``scan_en``
                     with its 4 ns budget and the links between ``clk`` and
                     ``ring_clk`` as paths of one clock.
   Scan patterns     Generate the patterns again from the netlist of 1.2.1, whose
                     next-state logic of ``u_ring.status_req_q`` and
                     ``u_ring.status_ack_q`` differs from 1.2's. The chain
                     description equals that of 1.2, with both lockup latches in
                     chain 4.
   Tester timing     Leave at least 3.5 ns between the ``scan_en`` edge and the
                     first at-speed pulse (section 8.1).
   ================  ================================================================
