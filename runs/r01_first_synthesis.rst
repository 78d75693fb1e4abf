.. ======================================================================
.. r01_first_synthesis.rst    First ASAP7 synthesis and the wildcard depth
.. ======================================================================

r01: first synthesis and the wildcard list depth
================================================

The full RTL was synthesized by the flow (``make synth``, Yosys with the
ABC delay script, LVT, RVT and SLVT libraries at the slow corner, flat)
at commit ``f7d4ece`` with ``WILDCARD_ENTRIES`` at its planned 16, and
again with 8. The synthesis statistics read as follows.

.. code-block:: text

   WILDCARD_ENTRIES = 16
       65462 1.86E+04 cells
        8541  DFFHQNx1_ASAP7_75t_L
   Chip area for module '\tme': 18613.958140

   WILDCARD_ENTRIES = 8
       56842 1.75E+04 cells
        7536  DFFHQNx1_ASAP7_75t_L
   Chip area for module '\tme': 17516.842300

The table below compares the two runs. Macro area is 10,597 um2 by the
macros' Liberty.

.. table:: Synthesis with two list depths

   ================  ==============  =================  ===========
   Entries           Cells           Logic area (um2)   Flip-flops
   ================  ==============  =================  ===========
   16                65,462          8,017              8,564
   8                 56,842          6,920              7,559
   ================  ==============  =================  ===========

Each wildcard entry costs about 1,080 mapped cells, more than twice the
planned 450, because every entry holds 125 bits and takes part in three
compares (posting, cancel and bind) and in the compaction of the list.

The planned size is about 48,000 placed cells, and placement adds hold
buffers on about 1,500 macro inputs, the clock tree and timing repair.
The count at 16 entries is already above the plan at synthesis, so the
list depth was set to its lowest accepted value, 8. The count stays
above the plan. Its causes are the width of the per-entry state and
logic that was repeated without need, which r02 removes. The function
is neither cut nor padded.
