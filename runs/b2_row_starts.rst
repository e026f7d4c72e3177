.. ----------------------------------------------------------------------------
.. b2_row_starts.rst    Block rate at tile-row starts, memory latency 75
.. ----------------------------------------------------------------------------

=================================================
Run B2: block rate at tile-row starts, latency 75
=================================================

1. Failure
==========

The testbench now fails any frame run without stalls at a memory latency of
at most 75 cycles in which two block starts lie more than 18 cycles apart,
and its shapes run adds ``one_tile`` and the workload moved 4032 bytes up, so
that each line starts 64 bytes below a page. On the RTL of commit
``2e8d3f9`` (release 1.2's fetch with CLASS3_FALLBACK) the runs failed:

::

   FAIL  test=workload  BENCH FAIL case workload: 19 cycles between two block starts at memory latency 75, expected at most 18
   FAIL  test=shapes    BENCH FAIL case one_tile: 48 cycles between two block starts at memory latency 75, expected at most 18

The workload moved 4032 bytes up slipped by 43 cycles at every row start.
``make rate-sweep`` (``tests/rate/``) runs the sustained run at a memory
latency of 75 cycles on 132 pictures: 1 to 30 tiles wide and three tile rows
high, aligned to a page or 64 bytes below one, and 1 to 8 tiles wide and
sixteen tile rows high, aligned or with every line split inside each group
in turn. On the same RTL every case slipped, by 19 to 92 cycles (0 of 132
passed).

2. Cause
========

Prints in the fetcher and the stager on the workload at latency 75 gave two
causes.

1. The third group of a row's first tile was claimed when the previous row's
   second-to-last tile released its second group, at that tile's last read,
   and every block of the new tile waited for it. That left one tile time
   and a few cycles (about 148) for a fill of about ``L + 70``.
2. Every burst takes one of the 48 places for ``L + 2`` cycles or more, one
   beat or two. Groups of one-beat bursts (a row's first and last group, and
   both halves of a split) fetch at about 0.6 beats a cycle, so narrow
   pictures and split rows fell behind.

The testbench's memory fails a burst of more than two beats and a 49th
outstanding burst, so neither the places nor the burst length could grow.

3. Change
=========

Commit ``181b227`` changes the stager and the fetcher:

* blocks 0 to 3 of a tile wait for its first two groups only, since their
  footprints reach 23 pixels right of the block at most (specification,
  section 4.3), which gives the third group of a row's first tile four more
  blocks;
* the frame's first block waits for six groups, or all of a smaller frame's,
  so that pictures one or two tiles wide start with their first two tile
  rows fetched;
* a tile's first and second groups are released by its last shifted read,
  S8, one slot before the block's last read, C7, which alone can reach the
  third group of a row's last tile;
* a burst's place is taken again in the cycle after its last beat;
* the fill count reaches the block wait one cycle sooner, and a block's
  first read still reaches its macro four edges after the group's last
  write.

The port traffic keeps its limits: at most 48 bursts of one or two beats,
none across 4 KB.

4. Result
=========

The locked testbench passes all 12 runs on the RTL of commit ``181b227``,
with LATENCY 29..29. ``one_tile`` holds 18 cycles up to latency 76 and slips at
77, so its margin is one cycle of latency. The netlist bench
(``make netlist-bench``) now judges and reports each frame's longest
interval between block starts, and on the RTL before the change its
workload run failed at 19 cycles. The table compares the sweep before and
after.

.. table:: make rate-sweep at memory latency 75

   ================================= ================ ================
   Pictures                          Commit 2e8d3f9   Commit 181b227
   ================================= ================ ================
   1 to 30 tiles, 3 rows, aligned    0 of 30 pass     30 of 30 pass
   1 to 30 tiles, 3 rows, split      0 of 30 pass     30 of 30 pass
   1 to 8 tiles, 16 rows, aligned    0 of 8 pass      7 of 8 pass
   1 to 8 tiles, 16 rows, split      0 of 64 pass     53 of 64 pass
   Longest interval, failing cases   19 to 92 cycles  27 to 87 cycles
   ================================= ================ ================

The 12 cases that still slip are listed in ``tests/rate/misses.txt``: one
tile aligned (33 cycles), and split every line, one tile (87), two tiles
(39 to 59), three tiles (27 to 43) and four tiles with the split in the
row's first or last group (27). Section 4.5 of the specification derives
why: a 16-line tile row of such a picture needs 90% to 143% of what 48
places carry at this latency, so it falls behind row by row. The
short pictures and every picture of five tiles or more hold the rate.

5. Not done
===========

Fetching two groups in one burst where a split would fall, which would cut
the split rows' one-beat bursts, was not tried, and the one-tile rows need
more places than any burst order gives at latency 75. The sweep runs on the
RTL only. The final netlist's block rate comes from ``make netlist-bench``.
