.. ======================================================================
.. r05_clock_tree.rst    First clock tree and global route
.. ======================================================================

r05: first clock tree and global route
======================================

The placed database of r04 was copied to its own variant and taken
through ``make cts`` and ``make grt`` (eight threads) with the tree
hooks of flow/cts.mk. The twelve SRAM clock pins are taken off the
clock net before the tree and hung on the nearest leaf net of the
register tree after it. The flow SDC is then read again with
``::clock_tree_built`` set, and setup and hold are repaired at both
corners with a 20 ps hold margin. The table below gives the figures
read with the func constraints.

.. table:: After the tree and after global route

   ===============================  ==============  ==============
   Figure                           Tree            Global route
   ===============================  ==============  ==============
   Setup WNS, SS (ps)               -6.2            -6.1
   Setup TNS, SS (ps)               -6.2            -6.5
   Hold WNS, FF (ps)                +18.9           +20.0
   clk skew, SS (ps)                122             --
   clk insertion, SS (ps)           262 to 383      --
   Cells without taps               61,591          --
   Hold buffers                     7,104           +157
   Utilization                      54.3%           54.3%
   Global-route overflow            --              0
   ===============================  ==============  ==============

The SRAM clock pins arrive 11 to 28 ps after the mean of the register
arrivals at SS. Of the 5,947 hold-buffer chains, 5,221 end on scan
inputs, so the hold margin on the shift paths sets most of the buffer
count. With the flow SDC, which leaves ``scan_en`` free, global route
reads -12.5 ps over 75 endpoints, nearly all on scan-enable pins under
the 1,176 ps bound between ``clk`` and ``ring_clk``. The worst func
path is ``dma_ready`` to ``u_ingress.dma_credit[3]``, whose input delay
counts from the reference pin's late arrival.

No sign-off check was run on these databases, and detailed routing was
not started. The next steps are the ``scan_en`` budget in the flow SDC,
the hold margin on the shift paths, the last 6 ps on the ``dma_ready``
path, and detailed routing.
