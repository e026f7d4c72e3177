.. ----------------------------------------------------------------------------
.. b3_rate_envelope.rst    Block rate at the edges of its envelope
.. ----------------------------------------------------------------------------

===============================================
Run B3: block rate at the edges of its envelope
===============================================

1. Purpose
==========

Run B2 measured the block rate at a memory latency of 75 cycles on pictures
three and sixteen tile rows high. It did not show where the rate holds in
pictures of other heights, or at lower latencies in the tall narrow pictures
that slip at 75. The specification, section 4.5, now states the envelope:
every picture of five tiles or more, and every picture of at most three tile
rows, up to ``L = 75``, and every picture up to ``L = 52``, the latency at
which a row of one tile split on every line needs all 48 places.

2. Run
======

``make rate-envelope`` at commit ``a54bc97`` runs the workload test of the
testbench, five frames each, on the RTL for every line of
``tests/rate/envelope.txt``, with 8 jobs. It took 67 s. The memory model
holds 4 MB, so pictures split on every line (pitch 4096) stay at 60 tile
rows or less, and the pictures of 135 tile rows use a pitch of
``128 * TILES`` bytes, with no split (1, 2 and 4 tiles) or some lines split
(5 and 7 tiles). The display model takes at most 1,024 tiles a frame.

3. Result
=========

All 124 runs came out as the table states. The table below sums them.

.. table:: Runs of make rate-envelope at commit a54bc97

   ================================================================================ ========= ==== ==========================
   Pictures                                                                         Latency   Runs Longest interval
   ================================================================================ ========= ==== ==========================
   1 to 4 tiles, 1 to 3 tile rows, aligned and split in each group                  75        60   18 cycles
   5, 6, 8, 12 and 30 tiles, 30 to 60 tile rows, aligned and split in sample groups 75        26   18 cycles
   5 and 7 tiles, 135 tile rows                                                     75        2    18 cycles
   1 to 4 tiles, 60 tile rows, aligned and split in each group                      52        20   18 cycles
   1, 2 and 4 tiles, 135 tile rows                                                  52        3    18 cycles
   1 tile aligned and split, 2 tiles split, 60 tile rows                            1, 16, 40 9    18 cycles
   1 tile, 4 tile rows, aligned                                                     75        1    18 cycles
   1 tile, 4 tile rows, split on every line                                         75        1    46 cycles, slips as stated
   1 tile, 5 tile rows, aligned                                                     75        1    32 cycles, slips as stated
   1 tile, 60 tile rows, split on every line                                        53        1    21 cycles, slips as stated
   ================================================================================ ========= ==== ==========================

The lines of the slipping runs:

::

   pass  01t_4r_split01        latency  75  slips: case workload: 46 cycles between two block starts at memory latency 75, expected at most 18
   pass  01t_5r_aligned        latency  75  slips: case workload: 32 cycles between two block starts at memory latency 75, expected at most 18
   pass  01t_60r_split01       latency  53  slips: case workload: 21 cycles between two block starts at memory latency 53, expected at most 18
   124 runs of tests/rate/envelope.txt: 124 as stated, 0 not

A table that stated the latency 53 run as holding, the latency 52 run of the
same picture as slipping and a third run with the outcome ``fine`` failed
all three:

::

   FAIL  01t_60r_split01       latency  53  BENCH FAIL case workload: 21 cycles between two block starts at memory latency 53, expected at most 18
   FAIL  01t_60r_split01       latency  52  holds (longest interval 18.00 cycles), but /tmp/env/bad_envelope.txt says it slips
   FAIL  01t_4r_aligned        outcome "fine" in /tmp/env/bad_envelope.txt is neither holds nor slips
   3 runs of /tmp/env/bad_envelope.txt: 0 as stated, 3 not

4. Not run
==========

Pictures split on every line and taller than 60 tile rows, latencies other
than those of the table, latencies above 75 and the final netlist were not
run. The envelope rests on these samples and on the count of section 4.5.
