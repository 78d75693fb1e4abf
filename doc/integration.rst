.. ======================================================================
.. integration.rst    Integration notes for the chip team
.. ======================================================================

=================================
Meizhou-TME integration notes
=================================

1. Block
========

Meizhou-TME is delivered as one hard block, ``tme``, a 3:2 rectangle of
233.7 by 157.1 um (run r08) in ASAP7 with its own clock trees, power
grid and test access. The NIC carries it twice, one instance for each
400G port. Both instances are the same GDS, abstract and timing model.
What is seen at the ports and registers is given in the Meizhou-TME
interface specification. The design, floorplan and clocking are given
in the Meizhou-TME specification.

2. Hand-off views
=================

``make handoff`` builds every view from the routed database into
``build/handoff/``. The views are listed below.

.. table:: Hand-off views

   ===========================  ======================================  ==============================================
   View                         File                                    Content
   ===========================  ======================================  ==============================================
   Layout                       ``tme.gds``                             Full layout; the SRAMs are empty cells of the
                                                                        kit's abstract views
   Abstract                     ``tme.lef``                             Outline, pins, power pins and blockages
   Timing model                 ``tme_ss.lib``, ``tme_ff.lib``          Port timing and clock insertion at the slow and
                                                                        the fast corner, each written alone
   Netlist                      ``tme.v``                               Final netlist, scan inserted
   Parasitics                   ``tme_ss.spef``, ``tme_ff.spef``        Extracted parasitics of the routed block; the
                                                                        kit has one set of rules for both corners
   Constraints                  ``tme_func.sdc``, ``tme_shift.sdc``,    One file for each timing mode
                                ``tme_capture.sdc``, ``tme_bist.sdc``
   Scan chains                  ``tme_scan_chains.txt``                 For each chain its ports, length, parity and
                                                                        cells in shift order, lockup latches marked
   TAP instruction map          ``tme_tap.txt``                         Codes, registers and lengths, as in the
                                                                        interface specification, section 12
   Routed database              ``tme.odb``                             OpenROAD database after routing
   Manifest                     ``MANIFEST``                            Source, revision and SHA-256 of each view
   ===========================  ======================================  ==============================================

The timing models are written from the func constraints without the
driving cell and the derate, so that the chip applies its own. The
scan chain description is also kept in the repository
(``handoff/tme_scan_chains.txt``, written by ``make handoff-chains``),
and ``make handoff`` fails when it differs from the final database.

The netlist that is handed over is the scan-inserted netlist that was
signed off. Its scan chains are the ones that the chain description
lists, and the constraints name the same ports and clocks.

3. Clocks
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
lockup latches. At-speed capture needs two ``clk`` pulses at 850 MHz,
which the chip's clock control supplies. The block contains no divided
or generated clock.

The port budgets are external delays counted from the mean arrival of
the clock at the port registers. The timing model gives the insertion
delay of each tree, so the chip can align its own registers with it.
The budgets that the chip must meet are listed below.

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

4. Resets
=========

Each clock domain has its own reset, and each reset may be applied
alone. What each does is given in the Meizhou-TME interface
specification, section 10. The minimum pulse widths are listed below.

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

``rst_n`` and ``ring_rst_n`` are synchronized on both edges inside the
block, so they may come from any source. A pulse shorter than four
cycles may be missed. After ``rst_n`` rises, both readies stay low
while the 64 bins are cleared and rise about 67 ``clk`` cycles after
the first edge that samples ``rst_n`` high.

At power-up ``trst_n`` must be asserted before functional traffic
starts. This selects IDCODE and clears test mode, which would otherwise
bypass the reset synchronizers. The order of the three releases is
free. A CONTROL value other than the default must be written again
after every core reset.

5. Data ports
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

6. Pins and layers
==================

The pins are placed on the sides of the data flow. They are listed
below.

.. table:: Pin sides

   =====  ==========================================================  ====  =====
   Side   Ports                                                       Pins  Layer
   =====  ==========================================================  ====  =====
   West   ``desc_*``                                                  130   M4
   North  ``post_*``                                                  130   M5
   East   ``dma_*``, ``cpl_*``                                        196   M4
   South  ``clk``, ``rst_n``, ``ring_*``, ``tck``, ``trst_n``,        60    M5
          ``tms``, ``tdi``, ``tdo``, ``scan_*``
   =====  ==========================================================  ====  =====

The exact pin positions and layers are those of the LEF. Signals inside
the block use M2 to M7. M8 and M9 carry power from the bumps over the
whole block, so no chip signal can be routed across it.

7. Power
========

VDD and VSS reach the block from bumps on a 48 um grid, alternating, so
each rail has one bump per 4,608 um2, about seven a rail over the block.
The grid feeds each bump over its pad footprint on M9. The pads in the
LEF must fall on the chip's bump grid, so each instance is placed with
its pads on bump positions.

In a hierarchy the drop limit is shared out between the levels, because
their drops add. The block's share is a static drop of 3% per rail at
1.25 times its heavier load, which is 2.4% at the load itself, counted
from the bump pads to the cells. The drop in the package, the bumps and
any chip-level metal ahead of the pads is the chip's share and must fit
in the rest of the chip's limit. The block's heavier load is expected
to be its memory BIST run. The estimated load and current per bump are
given in the Meizhou-TME specification, section 15.

8. Test access
==============

8.1 Scan
--------

Scan runs through the TAP. The SCAN instruction holds test mode, which
bypasses the reset synchronizers so that the tester drives ``rst_n``
and ``ring_rst_n`` directly. A scan session follows the steps below:

1. Reset the TAP with ``trst_n`` (or five ``tck`` cycles with ``tms``
   high).
2. Load the instruction register with ``0010`` (SCAN) and stay in
   Run-Test/Idle.
3. Drive ``clk`` and ``ring_clk`` from one tester timing at 100 MHz.
4. With ``scan_en`` high, shift for the length of the longest chain in
   the chain description.
5. With ``scan_en`` low, apply two ``clk`` pulses at speed for a
   transition pattern, or one slow pulse for a stuck-at pattern.
6. Shift the response out while the next pattern shifts in.
7. Leave by a TAP reset, which clears test mode.

The sixteen chains have their own ``scan_in`` and ``scan_out`` ports. In
functional operation ``scan_en`` must be low.

8.2 Memory BIST
---------------

A BIST run tests all twelve macros at the ``clk`` rate, so ``clk`` must
run at 850 MHz for an at-speed test. It is run through the TAP as
below:

1. Load the instruction register with ``0100`` (BIST_CTRL).
2. Shift in 1 and pass Update-DR, which raises the request and starts
   the run.
3. Wait at least 200 ``tck`` cycles (4 us). The run takes about 2,600
   ``clk`` cycles, which is 3.1 us or 153 ``tck`` cycles.
4. Load ``0101`` (BIST_STATUS) and shift out its 120 bits. Each macro
   has done in bit ``10i``, fail in bit ``10i+1`` and the first failing
   address in bits ``10i+9`` to ``10i+2``.
5. Load ``0100`` again and shift in 0, which withdraws the request so
   that the next run can start.

A run is fenced from traffic. Both readies are low from the start until
the run has ended and the bins have been cleared again, about 2,670
``clk`` cycles, and traffic in flight at the start is discarded. The
NIC must hold its traffic, or accept its loss, while a run is in
progress. The applied configuration is kept across a run. A core reset
clears the results, so BIST_STATUS must be read before ``rst_n`` is
asserted.

9. Configuration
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

10. Two engines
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
   TAP                  Both return the same IDCODE, ``0x1A7E0001``. They may be placed in
                        series on the chip's JTAG chain, with one in BYPASS while the other
                        is used.
   Scan                 Sixteen chains each. The chip may route all 32 or join them, with
                        both instances clocked from one tester timing in shift.
   Power                Each instance is fed from the bumps over it and has its own share of
                        the drop, as in section 7.
   Placement            Each instance must have its pads on the bump grid. The parser side
                        is west, so a mirrored instance puts it on the east.
   ===================  =====================================================================
