.. ======================================================================
.. r18_scan_hold_diagnosis.rst    Scan-link hold buffers by cause
.. ======================================================================

r18: hold buffers on scan links, by cause
=========================================

Release 1.1 carries 1,592 hold buffers on scan links out of 1,872. r18
read their cause on a first clock tree of the folded sources of
revision 1.1 (commit ``3f4380f``, development build, eight threads),
and then tried the remedy that the counts called for, stitching the
chains again after the tree.

Diagnosis
---------

``make scan-links`` (``flow/report_scan_links.tcl``) walks every scan
link from the next flop's SI back through the hold buffers to the
element that launches it. A link whose two flops hang on different leaf
nets of the tree is a skew link, one within a leaf a short link. Each
buffered link is timed at FF with the flow's SDC, which hold repair
reads, and the number of tree levels on the capture side below the last
buffer that both clock paths share is counted. The chains of this tree
were stitched by ``flow/scan_stitch.tcl`` after global placement, as in
release 1.1. Its report:

.. code-block:: text

   hold buffers    1945: 1560 on scan paths (1550 chains), 385 on functional paths (385 chains)
   scan links      7651
   scan links      skew            links  4402  buffered  1567  hold buffers  1577
   scan links      short           links  3220  buffered     0  hold buffers     0
   scan links      lockup_or_input links    29  buffered     0  hold buffers     0
   scan links      skew apart 1      225
   scan links      skew apart 3      563
   scan links      skew apart 4      417

Every buffered scan link joins two leaves. No link inside a leaf needed
a buffer. The nominal skew of the buffered links is small (1,330 of
1,566 lie within 5 ps either way), so the cause is the derate on the
part of the two clock paths that is not shared. A typical path, with
the launch clock early and the capture clock late:

.. code-block:: text

  175.5 ^ clkbuf_leaf_339_clk_regs/Y (BUFx12_ASAP7_75t_L)      launch leaf
  207.7 v u_ingress.s2_desc[39]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  254.9 v hold12523/Y (HB4xp67_ASAP7_75t_R)
  255.0 v u_address.s3_base[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  203.0 ^ clkbuf_leaf_338_clk_regs/Y (BUFx12_ASAP7_75t_L)      capture leaf
    8.0  211.2   clock uncertainty
  -17.6  193.6   clock reconvergence pessimism
    5.1  198.6   library hold time
          56.4   slack (MET)

The two leaves part below ``clkbuf_5_30_0_clk_regs``. Without the
delay cell the link has about 9 ps, under the flow's hold margin of
12 ps. A serpentine of horizontal bands crosses a leaf boundary at
most of its steps (4,402 of 7,651 links), so a third of the chain
links needed a delay cell.

Remedy
------

``flow/scan_restitch.tcl`` stitches the chains again after the tree.
``flow/cts_post.tcl`` records the clock arrival at FF of every leaf net
that clocks scan flops, and ``flow/cts_repair.tcl`` then, in a session
of its own, takes the old chains apart, walks each tree from its port
with the children of a net in falling order of mean arrival, and cuts
the walk into sixteen chains of equal length. The flops of a leaf
follow each other in a nearest-neighbour path, so nearly every link
stays in a leaf, and consecutive leaves are mostly siblings, so a link
between leaves shares all but the last levels of its clock paths and
mostly goes to a leaf clocked no later. The ring_clk flops stay one
run in the chain that passes nearest them, with a ``DLLx1`` lockup
latch at each change of clock, the chains keep their scan_in and
scan_out ports on the south edge (a chain takes the port of its rank
from the west), and the set of scanned flops is that of 1.0. Hold
repair then runs on the stitched design. The edits run in a fresh
session because net edits after a parasitic estimate left the estimator
inconsistent (``EST-0104``) and crashed ``repair_design`` (signal 11,
twice, in the tree's own session).

.. code-block:: text

   scan restitch: 7651 flops in 16 chains of 478 to 479, 2 lockup latches, 876 links between leaves
   [INFO RSZ-0032] Inserted 478 hold buffers.
   hold buffers    478: 101 on scan paths (101 chains), 377 on functional paths (377 chains)
   scan links      skew            links   873  buffered   102  hold buffers   102
   scan links      short           links  6759  buffered     0  hold buffers     0

The 102 links left are mostly between branches of a clock gate, such
as ``u_complete.g_entry[100]`` to ``u_complete.g_entry[102]``, whose
gated trees part at the gate. Each takes one ``HB4xp67`` delay cell.

The counts after the tree's repair, before and after, in the same
placement of commit ``3f4380f``:

.. table:: Hold buffers after the tree (r18)

   ================================  ==================  ==================
   Figure                            Chains of 3_place   Chains of the tree
   ================================  ==================  ==================
   Links between leaves              4,402               873
   Links inside a leaf               3,220               6,759
   Hold buffers on scan links        1,560               101
   Hold buffers on functional paths  385                 377
   Hold buffers in all               1,945               478
   Worst hold, flow's estimate       +11.22 ps           +11.68 ps
   Chain lengths                     478 to 479          478 to 479
   Lockup latches                    2                   2
   ================================  ==================  ==================

A hold margin of 16 ps instead of 12 was tried on the stitched design,
to keep the +3.3 ps goal clear of the 9 ps gap measured from global
route to extraction (specification, section 16). Hold repair after the
tree then inserted 1,107 buffers, 601 of them on scan links: about 500
links inside a leaf have between 12 and 16 ps by the estimate. That is
over the goal of 800 in all, so the margin stays at 12 ps, and those
links will be the first to show at sign-off if the gap is larger.

Not judged here: setup and hold after extraction, the routed wire
length of the new chains and the capture load. The release run of 1.2
judges them.
