.. ----------------------------------------------------------------------------
.. s1_trial_synthesis.rst    First full synthesis and the lane count
.. ----------------------------------------------------------------------------

===============================
Run S1: trial synthesis
===============================

1. Result
=========

The first synthesis of the whole RTL at 9.433 ns against the ss, 1.60 V,
100 C library (``make synth`` and ``make synth-lane``) gave the counts
below. Registers are kept as the RTL writes them, so no flop is merged
across lanes or banks.

.. table:: Cell counts of run S1

   ================================== ========= ========== ================
   Item                               Cells     Registers  Area (um2)
   ================================== ========= ========== ================
   Whole block, with 14 macros        47,497    16,701     3,243,270
   Whole block without the macros                          573,295
   Flops at scan-twin size                                 677,779
   One pixel lane, synthesized alone  3,809     458        34,838
   ================================== ========= ========== ================

2. Lane count
=============

The block is planned at about 80,000 instances, with three or four lanes
accepted. Four lanes are kept. Three lanes would take away one lane (about
3,800 cells) and add the row-crossing select, the two-row staging select and
the regrouping packer of the three-lane variant, and they give 22 cycles a
block (308 Mpix/s) against the 18 that the frozen design's block rate
requires. Four lanes, the largest count in the range, come nearest 80,000.
The three-lane variant was not synthesized. The block stays below the
planned count because the lanes need no multipliers and the staging is flops
without wide logic; the outline follows the real area at 58% start
utilization.

3. Not checked here
===================

Timing at synthesis is the tool's own estimate; placed timing is in run P1.
