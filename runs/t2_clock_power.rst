.. ----------------------------------------------------------------------------
.. t2_clock_power.rst    Clock power of release 1.1, three tree designs
.. ----------------------------------------------------------------------------

======================================================
Run T2: clock power of release 1.1, three tree designs
======================================================

1. Result
=========

Release 1.0's clock network took 58.5 mW of 262.0 mW on the sign-off
workload at tt, half of it in 4,783 copies of the clock gates, whose
latches toggle on every clock edge. Three tree designs were tried (section
3). The one kept, design 3, builds release 1.0's tree unchanged, then
merges early leaves of one gate into each other after the tree, and levels
the routed leaves by cell size before delay cells. On the layout of commit
``5bc7cac`` the clock network takes 42.2 mW, and the clk skew target is
met at every corner.

.. table:: Tree figures before and after, final layouts

   ================================ ================ ================ ==================
   Figure                           1.0 (run R4)     1.1 (design 3)   Target of 1.1
   ================================ ================ ================ ==================
   Clock network power, tt          58.5 mW          42.2 mW          at most 35 mW
   Total power, tt                  262.0 mW         245.9 mW         at most 240 mW
   Gate copies                      4,726 of 4,783   2,637 of 2,694
   Leaf buffers (own)               564              354              28 for SRAM pins
   Tree buffers (builder), clk      353              353              resized only
   Delay cells on routed leaves     927              544
   Levels to a register             8 to 12          8 to 12
   Insertion, ss                    3.644 - 3.959    3.590 - 3.843    no later than 1.0
   Insertion, tt                    1.979 - 2.152    1.953 - 2.109
   Insertion, ff                    1.303 - 1.420    1.289 - 1.399
   Skew, ss                         0.315            0.252            at most 0.28
   Skew, tt                         0.174            0.156            at most 0.28
   Skew, ff                         0.117            0.110            at most 0.28
   Clock-pin slew, tt, worst        115 ps           134 ps           sign-off's 150 ps
   Hold buffers, final              1,324            1,549            under 3,000
   Placed cells, no fill or taps    65,420           62,937
   ================================ ================ ================ ==================

The clock power and total power targets are missed and stand in
``signoff/pending``. Slew is the flow's own worst at the register clock
pins on the nominal extraction; sign-off's clocks check reads 128 ps (run R5), against 108 ps for run R4.

Clock power figures in this record come from ``make clock-power``
(``scripts/report_clock_power.tcl``), which times the clock network at tt
with the switching activity of sign-off's workload and counts each cell
that drives a clock, as sign-off's clock group does. On the layout of run
R4 with the SPEF of its sign-off run it gave 58.547 mW, the figure that
sign-off reported. Cells that later designs add get the activity of the
gate they sit behind. Figures at the tree stage use placement estimates of
the wires, which read 57.3 mW on run R4's tree stage. Insertion and skew at
the tree stage are the least and greatest arrival at ss on the same
estimates; routed figures are those of ``make clock-sinks`` on each
corner's own extraction.

The picture below shows the clock nets and cells of the final layout: the
gate copies and leaf buffers amid their flops, and the tree above them.

.. image:: clock_tree.png
   :width: 900

2. Clock power of release 1.0
=============================

The breakdown below is of run R4's layout on the sign-off workload at tt.
Switching power is charged to the cell that drives the net, and split by
the net's wire and pin capacitance.

.. table:: Clock network power of run R4 by class (mW)

   ================================ ======= ========= ========= ========= =======
   Class                            Cells   Internal  Wire      Pins      Total
   ================================ ======= ========= ========= ========= =======
   Gate copies (``sdlclkp_4``)      4,783   22.54     2.70      3.48      28.72
   Tree builder's buffers           378     5.48      8.39      7.66      21.53
   Leaf buffers of free flops       564     2.66      1.00      1.45      5.11
   Delay cells (``clkbuf_1``)       927     1.54      0.34      1.30      3.18
   Total                            6,652   32.22     12.43     13.89     58.55
   ================================ ======= ========= ========= ========= =======

The flops' own clock pins take 4.9 mW of switching (the pins column of gate
copies and leaf buffers); their internal clock power counts as sequential
power. The pins behind the builder's buffers are the gate copies' and leaf
buffers' inputs: each ``sdlclkp_4`` clock input takes 4.3 fF, and 4,783 of
them take 7.0 mW.

A gate copy's internal power is set by its latch, which toggles on every
clock edge whatever its size or load: 3.4 uW at an enable activity of 5%
and 8.3 uW at 100%. The 34 line gates of the stager, whose flops are
enabled 5% of the time and lie scattered among each other's, had 2,816
copies of one to three flops each, and took 9.6 mW of the gates' internal
power.

.. table:: Gate copies of run R4 by gate

   ============================================== ======= ========= ========== ========
   Gates                                          Copies  Internal  Switching  Enable
   ============================================== ======= ========= ========== ========
   Stager line gates (34)                         2,816   9.60      0.44       5%
   Fetcher fill entries (6)                       498     2.08      0.28       12%
   Lane gates (4)                                 410     3.41      1.98       100%
   Stager select gates (2)                        388     2.96      1.14       84%
   Stager align gates (2)                         218     1.67      0.90       84%
   Packer gate                                    161     1.35      1.01       100%
   Others (8)                                     292     1.48      0.43       5 - 100%
   ============================================== ======= ========= ========== ========

The gate copies, and with them the builder's load, were therefore cut
first.

3. Designs tried
================

The three designs below were built from the placed database of the flow
(stage ``6_detail_place`` of run R4 for designs 1 and 3, the same netlist and
placement for design 2) and judged after the tree, before repair. Figures
are at the tree stage, with placement estimates, unless marked routed.

.. table:: Designs after the tree, before repair

   =========================================== ====== ====== ======= ========= ============= =====
   Design                                      Gates  Leaf   Tree    Clock     Insertion ss  Skew
                                                      bufs   bufs    power mW                ss
   =========================================== ====== ====== ======= ========= ============= =====
   1.0 (run R4): a gate copy a leaf of 8       4,783  564    353     57.3      3.423 - 3.718 0.295
   1a: two levels, groups of 64 flops, 250 um  953    5,529  305     38.1      4.239 - 4.660 0.421
   1b: two levels, 12 leaves in 200 um, sized  1,087  5,526  801     42.1      4.048 - 4.391 0.343
   1c: two levels, 8 leaves in 150 um          1,460  5,559  462     41.5      4.001 - 4.397 0.396
   1d: 1a with free flops left to the builder  851    4,811  917     38.1      5.916 - 6.273 0.358
   1e: two levels for sparse gates only        3,253  2,790  754     53.7      4.066 - 4.394 0.328
   2a: one level, leaves bounded by 0.04 pF    2,816  437    547     46.6      3.750 - 4.106 0.356
   2b: 2a, builder balances the leaf inputs    2,816  437    221     41.2      3.515 - 3.858 0.343
   2c: 2b, leaves bounded by 0.035 pF          3,139  460    213     43.4      3.627 - 3.962 0.335
   3:  1.0's tree, early leaves merged         2,694  354    353     45.4      3.282 - 3.718 0.436
   =========================================== ====== ====== ======= ========= ============= =====

Leaf buffers count the SRAM clock pins' and, for design 1, the free flops'
group buffers. Design 3's row is for the merge bounds kept (0.035 pF within
160 um); with 0.030 pF within 120 um it merged 1,618 leaves and read
47.5 mW.

**Design 1: two-level leaves.** Each gate's flops are split into leaves of
at most eight flops within 60 um, each leaf gets a buffer sized to its load
(``clkbuf_1`` to ``clkbuf_8``), and one gate copy drives a group of leaves.
Free flops get a group buffer in place of the gate, and each SRAM clock pin a
group buffer and a leaf buffer, so that every sink sits two stages below
the tree. It cut the gate copies by four to five times and the clock power
to 38 to 42 mW, but the tree builder balances through the held leaves to
the registers (CTS-0927: "clk reaches a clock gate or divider 1333.4 ps
before its last register"), so the slowest group and leaf (up to 0.8 and
0.47 ns at ss) set the insertion, 0.7 to 0.95 ns later than 1.0's. Groups
bounded tighter (1b, 1c) or tighter leaf sizes gave more gate copies and the
builder more balancing buffers, and still 0.7 ns more insertion. Left to
the builder, the free flops made its tree 15 to 20 levels deep (1d). Two
levels only behind the gates whose flops average under 2.5 to a leaf (the
stager's line gates, 1e) made the builder pad the other branches instead:
754 buffers and 0.68 ns more insertion. Design 1a was routed (section 4),
and came out worse.

**Design 2: larger one-level leaves.** A gate copy drives as many of the
gate's flops as an ``sdlclkp_4`` takes within the clock pins' slew limit,
0.04 pF of estimated load, in place of eight flops within 60 um: 2,816 gate
copies. With the builder balancing through the leaves (2a) its tree came
0.39 ns later than 1.0's. Balanced at the leaves' inputs instead
(``-no_insertion_delay``, 2b), the builder built a lean tree of 221 buffers
at 41.2 mW, and the leaves' own delays (0.22 to 0.50 ns) are left to the
levelling after routing. Routed, its latest leaf output came at 3.989 ns at ss,
0.035 ns after 1.0's (3.954), and the tree stage's worst slew at a register,
236 ps at ss, left little margin under sign-off's 150 ps at tt. With the
load bound tightened to 0.035 pF (2c) for that margin, the builder's tree
came 0.10 ns later again.

**Design 3: 1.0's tree, early leaves merged.** The tree is built exactly as
for release 1.0, so that its insertion stays. After the tree, an early leaf
is merged into the nearest copy of the same gate, or for free flops into
another leaf buffer, within 160 um: its flops move over
and its gate copy or buffer is removed. A merge is kept only while the
merged load stays within 0.035 pF and the merged leaf, estimated from the
fitted stage delay (3.6 ns/pF at ss), stays 0.05 ns ahead of the latest
leaf; each merged leaf is timed again, and one that came too late would be
split (none did). Three rounds merged 2,299 leaves, and the latest leaf
stayed at 3.718 ns. Merging across gates that share an enable (3b in
section 4) is as good for the clock, but the proof of the final netlist
pairs each flop's gate copy with the gate that clocks it in synthesis, and
found 2,908 copies without a partner, so merges stay within one gate.
The merged leaves come later by their added load, which
takes the place of delay cells, and the leaves that lost a neighbour on
their tree net come earlier, which the levelling takes up.

4. Routed results
=================

Each design's best variant was taken through routing on the flow of its
own worktree, with the levelling of the routed leaves that design 3 keeps
unless marked. Figures are from ``make clock-sinks`` and ``make
clock-power`` on the final layout.

.. table:: Designs routed

   ================================================= ========= ============= ========= ========= ========= ======
   Design                                            Clock mW  Insertion ss  Skew ss   Skew tt   Skew ff   Delays
   ================================================= ========= ============= ========= ========= ========= ======
   1.0 (run R4)                                      58.5      3.644 - 3.959 0.315     0.174     0.117     927
   1f: two levels, 16 leaves in 250 um, sized        46.5      4.607 - 5.010 0.403     0.278     0.202     7,385
   2b: one level to 0.04 pF, leaf inputs balanced    not run   3.989 [1]
   3a: merges to 0.030 pF in 120 um                  46.9      3.645 - 3.960 0.315     0.190     0.129     735
   3b: merges to 0.035 pF in 160 um, across gates    42.8      3.627 - 3.865 0.238     0.157     0.109     144
   that share an enable [2]
   3c: as 3b, within one gate (kept)                 42.2      3.590 - 3.843 0.252     0.156     0.110     544
   ================================================= ========= ============= ========= ========= ========= ======

[1] The latest routed leaf output before levelling, against 3.954 ns for
1.0's tree. The run was stopped in its levelling, whose first form (3a)
timed new delay cells on estimated wires.

[2] The final netlist of 3b failed ``make equiv-final``: INCONCLUSIVE,
"2908 registers have no partner", the gate copies whose flops came from
another gate with the same enable. It was not taken further.

Design 1 came out of routing 0.85 ns apart at the leaves (4.154 to
5.007 ns), since routing the long group nets slowed the far leaves, and
levelling took 7,385 delay cells, which gave back the power that the gate
copies had saved. Design 2 left the insertion 0.035 ns after 1.0's before
levelling, with levelling still to add, and less than 20 ps of the clock
pins' slew margin, so it was not taken further.

Design 3a levelled on the first, slower form: every edit was timed at
once, and a delay cell's new net was timed on estimates, so that the
latest leaf moved 0.06 ns in each pass and the skew stayed at 0.315 ns.
The kept form times only size changes at once (they leave the extracted
wires valid), adds delay cells by their delay at ss (0.24 ns), and routes
and extracts the edits after each of three passes. In design 3c its first
pass made one tree buffer larger three times, ahead of the latest leaf, 32
tree buffers and 1,091 leaves smaller, and added 544 delay cells; the leaf
outputs went from 3.462 to 3.838 ns before levelling to 3.573 to 3.842 ns
after the last pass. The merges had made most of 1.0's delay cells
unneeded, and the tree's nets, with fewer loads, brought the latest leaf
forward by 0.12 ns against 1.0's tree, which is where the lower insertion
comes from.

5. Not done
===========

* The own clock power target of 35 mW and the total power goal of 240 mW
  are missed. Of the 42.2 mW left, the gate copies' latches take 12.6 mW
  and the tree builder's buffers 16.4 mW. Cutting the gate copies further
  meant two-level leaves or larger ones, and both made the clk tree later
  than 1.0's, which this release may not.
* Design 2 was not levelled and finished. Design 1 was routed in one
  variant only (1f).
* Tree-stage clock power rests on placement estimates of the wires and on
  the activity of run R4's workload; the routed figures use the flow's own
  nominal extraction, not sign-off's, and cells added by the designs take
  their gate's activity.
* ``make clock-power`` was seen to fail on a missing activity file
  ("no activity file /nonexistent/activity.tcl", exit 1).
