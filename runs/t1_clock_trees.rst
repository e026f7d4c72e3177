.. ----------------------------------------------------------------------------
.. t1_clock_trees.rst    Clock tree designs and scan order for hold
.. ----------------------------------------------------------------------------

==================================================
Run T1: clock tree designs and scan order for hold
==================================================

1. Result
=========

The clk tree of run R3 was read stage by stage, and three tree designs were
built from the placed database of the same flow and judged after the tree,
before repair, then the best ones through routing. The third design was
kept: every clock gate is copied to clusters of at most eight flops within
60 um and placed amid them, free flops and SRAM clock pins get leaf buffers
of their own, the tree builder balances the tree above these leaves, and
leaves that still come early after routing get one delay cell. The scan
chains run through whole leaves, and hold is no longer repaired at global
route. The skew target is met at tt and ff, and missed at ss by 0.035 ns.

Arrivals below are at each register and SRAM clock pin, midway between the
early and late arrival, as ``make clock-sinks`` takes them. The first table
times both final layouts on each corner's own extraction (the kit's maximum
rules at ss, nominal at tt, minimum at ff): run R3's with the SPEF files of
its sign-off run, the kept design's with those of its finish stage
(``make clock-sinks``, commit ``2c5b41e``, the layout of run R4).

.. table:: Tree figures before and after, final layouts

   ============================== ============== ============== ==============
   Figure                         Run R3         Kept design    Note
   ============================== ============== ============== ==============
   Clock gates                    57             4,783          copies at leaves
   Leaf buffers (own)             none           564            28 for SRAM pins
   Tree buffers (builder)         3,436          353
   Delay cells on routed leaves   none           927            clkbuf_1
   Levels to a register           12 to 17       8 to 12
   Insertion, ss                  4.902 - 5.413  3.644 - 3.959  1.45 ns earlier
   Insertion, tt                  2.681 - 3.005  1.979 - 2.152
   Insertion, ff                  1.775 - 1.980  1.303 - 1.420
   Skew, ss                       0.511          0.315          target 0.28
   Skew, tt                       0.324          0.174
   Skew, ff                       0.206          0.117
   Clock-pin slew, tt, worst      below 150 ps   115 ps         sign-off limit 150
   Hold buffers, final            11,593         1,324          target 3,000
   ============================== ============== ============== ==============

Run R3's skew read 0.402 ns at ss on the flow's single nominal extraction,
which the own check used until this run. On the maximum rules, which
sign-off uses at ss, the same tree has 0.511 ns. The own check now reads
each corner's extraction.

The trials of section 3 were judged on the tree stage's database with
placement estimates ("tree"), and the routed ones on the final database
with the flow's nominal extraction ("routed, nominal") unless marked.

2. Reading the tree of run R3
=============================

Tracing single sinks through the tree at ss gave the following.

* The trunk from the ``clk`` pin on the south edge climbed through three
  levels of fanout 2 to the band of registers, 1.3 to 1.9 ns, with the
  tree's cells placed up and down the die (y of 498, 1262, 1496 and 702 um on
  one path).
* Each of the 57 clock gates drove a subtree of its own. The packer's gate
  drives 984 flops over 1.5 mm, and the fetcher's fill entries 265 flops
  each over 2.0 x 0.7 mm, so the tree behind a gate took 1.5 to 2.2 ns, and
  the builder reached the gates 2.4 ns before the last register, with
  balancing buffers ahead of them.
* The sinks span the whole die: SRAM clock pins at all four corners, the
  conditioner's flops at the west edge and the fetcher's fill registers in
  the north channel. The far branches set the insertion, and the rest was
  padded up to them.
* A stage of ``clkbuf_16`` costs 0.25 to 0.3 ns at ss with short wires and
  0.5 to 0.9 ns where it drives 0.5 to 1 mm (about 1 ns per pF at ss).
  Reaching the corners through a balanced tree therefore takes 8 to 10
  stages, about 3.5 to 4 ns, which puts the aim of 3 ns out of reach with
  this outline and pin.
* After routing, neighbouring leaves differed by up to 0.3 ns, since the
  builder joins cells that lie far apart on one branch. Estimated from the
  global routes, the same tree read 0.72 ns of skew at ss, and hold repair at
  global route inserted 5,542 buffers for it.
* 6,705 of the 11,593 hold buffers ended on a scan input (SCD), and 1,225 on
  a functional D input.

3. Designs tried
================

Each design was built from the same placed database and judged after the
tree, before repair. Ranges are the least and greatest arrival at ss.
Buffers are the tree builder's, except for designs 2a to 2c, which count
every clock buffer of ``clk``, leaves and delay cells included.

.. table:: Designs, tree before repair

   ===================================================== ======== ======== ============= ======== ========
   Design                                                Buffers  Levels   Insertion ss  Skew ss  Skew ff
   ===================================================== ======== ======== ============= ======== ========
   R3: builder, 24 sinks in 100 um, bound 0.15 ns        3,436    12 - 17  4.669 - 4.892 0.223    0.159
   1a: builder copies gates itself (66 copies)           3,311    13 - 18  4.817 - 4.982 0.165    0.141
   1b: gates copied per 16 flops, builder below, above   3,687    10 - 12  3.938 - 4.235 0.297    0.147
   1c: builder, 600 um between buffers                   3,427    14 - 19  4.849 - 4.987 0.138    0.122
   1d: builder, slew aim 0.5 ns                          2,914    8 - 12   4.185 - 4.550 0.365    0.153
   2a: own tree, four ways a level, same depth           1,366    7        3.253 - 4.518 1.264    0.523
   2b: 2a with leaves padded to the latest (1,955 cells) 3,321    7        4.436 - 4.653 0.217    0.126
   2c: own tree, clusters by count and span a level      1,520    8        3.736 - 4.751 1.015    0.395
   3:  leaves at stitching, builder above, no timing     601      9 - 13   4.091 - 4.344 0.253    0.149
   ===================================================== ======== ======== ============= ======== ========

Design 1 kept the builder over the original sinks. Copying the gates cut
the levels and 0.65 ns of insertion (1b), but the builder still built a
tree behind each copy and left 0.3 ns of skew. Its other settings moved
skew and insertion against each other.

Design 2 built the whole clk tree in the flow, from leaves up, so that
neighbouring leaves share their drivers. Routed without balancing (2c), it
had only 1,460 hold buffers and +0.43 ns of setup slack, but 1.27 ns of
skew at ss, highest in the dense middle of the die. Padding the early
leaves with delay cells did not converge: after four rounds 3,671 cells
left 0.29 ns and had moved the latest arrival to 5.04 ns, because each
delay cell's own delay depends on the slew and load around it.

Design 3 keeps design 2's leaves and the builder's balance above them. The
leaves are held while the builder runs, since it otherwise shrank 221 gate
copies to ``sdlclkp_1`` to balance, which slowed their edges to 0.73 ns. It
was first run with leaves of 16 flops within 150 um and padded at the tree
stage: routed, the skew came to 0.62 ns at ss (nominal), since the padding
was timed on placement estimates that routing moved by 0.14 ns on average
with 0.05 ns of spread. Without that padding the routed tree had 0.336 ns
(nominal), and only five leaves lay more than 0.28 ns ahead of the latest,
all with one to four flops. One ``clkbuf_1`` (0.24 ns at ss) on each leaf
that is earlier than that delay, placed and routed on the routed design,
gave 0.254 ns on the nominal extraction and, once the early leaves were
found on the maximum rules (298 cells), 0.267 ns at ss, 0.159 at tt and
0.120 at ff on each corner's extraction.

The whole sign-off of that layout failed its clocks check, though:

::

   FAIL  clocks       14 of 16 items passed, 979 s
         fail slew/func/tt_025C_1v80: 230.04 ps (at most 150), u_conditioner.step_column[4]$_DFFE_PP0P_/CLK; 4350 of 16701 pins over

An ``sdlclkp_4``, the strongest gate of the kit, meets 150 ps at tt with
0.035 pF, about eight flops and their wire, so the leaves were cut to eight
flops within 60 um. That gives the figures of section 1: 115 ps of slew at
worst, 1.45 ns less insertion at ss than run R3, and 0.315 ns of skew at ss
after 927 delay cells. The smaller leaves came out of the tree up to 0.39 ns
apart at ss, and the 0.24 ns delay cell cannot level the leaves that lie
less than its delay ahead. Padding every leaf that lay two thirds of the
delay ahead (3,351 cells) made it worse, 0.394 ns, since so many edits moved
the routes and loads of the tree above them.

4. Scan order and hold
======================

The chains are stitched through whole leaves: the leaves are taken in
columns of equal flop count by their place, in serpentine order within a
column, and the flops of a leaf one after another, so that 11,315 of the
16,685 links between flops join two flops of one leaf (68 %, with leaves of
eight). Chain lengths are 1,094 to 1,107 flops on clk (191 on pclk). Hold repair at global route was dropped,
for the reason in section 2.

.. table:: Hold buffers by step

   ======================== =========== ======================== ===============
   Step                     Run R3      Builder tree, new order  Run T1 kept
   ======================== =========== ======================== ===============
   Tree stage               2,504       833                      185
   Global route             5,542 [1]   19                       42
   Routed repair            the rest    4,963                    1,139
   Total at the end         11,593      5,815                    1,324
   ======================== =========== ======================== ===============

[1] The largest single pass of the run, for 1,247 endpoints. The logs of run
R3 were not kept, so its other passes are not split by step here.

The new order alone, on the builder's tree, halved the count. The rest came
from the tree of design 3, on which neighbouring flops share most of their
clock path, so that the 5% derate on the clock path that they do not share
costs little.

5. Hold margin
==============

On the layout of run R3, the flow's hold slack at ff (nominal extraction)
was compared with the sign-off's at every endpoint of both modes. The flow
read better than sign-off by 0.010 ns at the median and 0.060 ns at the
99th percentile of the endpoints under 0.25 ns of sign-off slack, and by
0.105 ns at most. Timed with the kit's minimum rules, as sign-off does at
ff, the flow still read up to 0.076 ns better (0.055 ns at the 99th
percentile), so the difference lies in the extraction itself and not only
in its rules. On the kept design's layout (run R4) the differences fell to
0.011 ns at the median, 0.034 ns at the 99th percentile and 0.056 ns at
most, and sign-off's worst hold at ff was +0.125 ns against the flow's
+0.126 ns. The margin of 0.08 ns was kept, since the largest difference
measured on either layout exceeds it, and ``flow/settings.tcl`` gives the
reason beside it.

6. Not done
===========

The aim of 3 ns of insertion at ss was not reached, for the reason in
section 2: the kept tree reaches its flops 3.64 to 3.96 ns after the pin on
the maximum rules. The skew target is missed at ss by 0.035 ns and stays
open in ``signoff/pending``. Leaf drivers sized to their load, which would
level the leaves in finer steps than a delay cell, were not tried. The tree
was not re-balanced after the routed hold repair.
