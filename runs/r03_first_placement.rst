.. ======================================================================
.. r03_first_placement.rst    First placement of the full design
.. ======================================================================

r03: first placement and the completion path
============================================

The design of commit ``3ba0415`` was placed (``make place``, eight
threads) with the project's floorplan, pins, grid and scan hooks. The
placement report read as follows, at the slow corner before timing
repair.

.. code-block:: text

   detailed place report_tns
   tns max -130736.57
   detailed place report_wns
   wns max -242.28
   Startpoint: _94615_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_egress.event_queue[6][42]$_DFFE_PP_
                                  -242.28   slack (VIOLATED)

Of 889 failing endpoints, 512 were event-queue entries, 128 template
valid bits and 109 pointers. The worst paths began at the stage-B slot
select of the map cache, which fans out to about 500 loads, and ran
through the 4:1 map select, the bit set, the 256-bit find-first-zero,
the pointer compare and the event-queue write, about 25 levels.

The fix was in the RTL. A hit's map is selected one stage earlier into
a register, with forwarding from the stage that writes the cache.
Events and the pointer store are registered, and the advance and done
flags are computed beside the find-first-zero. The output stage takes a
registered event straight to ``cpl_data`` when nothing waits ahead of
it, so the latencies stay at 5 and 7 edges. ``dma_ready`` and
``cpl_ready`` now drive only the final load select. r04 records the
result.
