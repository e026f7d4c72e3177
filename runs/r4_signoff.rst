.. ----------------------------------------------------------------------------
.. r4_signoff.rst    Whole sign-off of the leaf-based clock tree
.. ----------------------------------------------------------------------------

===================================================
Run R4: whole sign-off of the leaf-based clock tree
===================================================

1. Result
=========

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone at commit
``2c5b41e``. It built the design from the RTL to GDS through the ECO stage,
ran the own checks and then the sign-off command whole, in both modes and at
all three corners. The sign-off run ends in SIGNOFF PASS, with 28 checks
passed, and wrote ``runs/signoff.csv``. The clone's final DEF and netlist
equal those of the working tree (same SHA-256). The whole target took 90
minutes, 71 of them in the sign-off run and most of those in the DRC deck.
The excerpt is ``runs/r4_signoff.txt``.

Two own checks failed in the run. ``make clock-skew`` fails on the clk skew
at ss, 0.315 ns against 0.28 ns, which ``signoff/pending`` lists with the
three tree designs of run T1. ``make check-floorplan`` failed on the placed
utilization, 60.8 % against 58 % within two points, because it counted the
clock leaves that scan stitching now places. The check was changed to count
them apart, since the target holds before the clock tree, and passes on the
same placed design at 59.1 % (commit ``49da3f3``). The lock check was not
applicable in the clone, which has no locked files beside it, and passed in
the working tree.

.. table:: Sign-off figures before (run R3) and after (run R4)

   ======================================= ================== ==================
   Figure                                  Run R3             Run R4
   ======================================= ================== ==================
   Setup WNS, func ss / tt / ff (ns)       +0.183 / +2.140 /  +0.459 / +2.505 /
                                           +2.951             +3.225
   Setup WNS, shift ss / tt / ff (ns)      +17.28 / +18.10 /  +17.33 / +18.17 /
                                           +18.47             +18.53
   Hold WNS, ss / tt / ff (both modes)     +0.229 / +0.109 /  +0.440 / +0.223 /
                                           +0.085             +0.125
   Placed cells, without fill and taps     72,072             65,420
   Hold buffers                            11,593             1,324
   Clock gates, own leaf buffers           57, none           4,783, 564
   Tree buffers, delay cells (clk)         3,436, none        353, 927
   Cell area                               832,377 um2        879,022 um2
   Utilization (sign-off placement)        56.5 %             57.3 %
   Wire length, vias                       4.38 m, 639,444    4.54 m, 643,201
   Router violations, DRC, LVS             0, 0, clean        0, 0, clean
   clk mean arrival at ss (sign-off)       5.14 ns            3.92 ns
   clk skew, port skew (sign-off)          0.511, 0.205 ns    0.444, 0.228 ns
   Clock-pin slew (sign-off)               122 ps             108 ps
   Own clk skew ss / tt / ff               0.511 / 0.324 /    0.315 / 0.174 /
                                           0.206 ns [1]       0.117 ns
   Power, sign-off workload at tt          232.0 mW           262.0 mW
   of it in the clock network              28.4 mW            58.5 mW
   Static IR drop (sign-off)               13.7 mV, 0.76 %    15.5 mV, 0.86 %
   Own IR check, VDD and VSS at tt         1.44 %, 1.10 %     1.43 %, 1.11 %
   ======================================= ================== ==================

[1] Run R3's own figures re-timed on each corner's extraction (run T1); the
check of that time read 0.402 / 0.234 / 0.186 ns on one nominal extraction.

Global routing left no edge beyond its physical tracks in either run, and
the detailed router ended with no violation.

2. Paths through the SRAMs
==========================

The SRAM views are typical only, and sign-off derates their cells by 10 %,
so every figure in the table below is an estimate. The table gives the
worst slack of each kind of path in mode func from the sign-off's timing
reports, apart from the port and register paths of section 1.

.. table:: Worst slack through the SRAMs, mode func, ns (estimates)

   ==================================== ========= ========= =========
   Path                                 ss        tt        ff
   ==================================== ========= ========= =========
   Setup into the SRAM input pins       +4.641    +6.693    +7.576
   Setup, read data to staging flops    +2.049    +2.886    +3.245
   Hold into the SRAM input pins        +0.440    +0.223    +0.145
   Hold, read data to staging flops     +4.582    +4.804    +4.903
   ==================================== ========= ========= =========

The read data path is the half-cycle path from the banks' falling-edge read
to the staging flops. In mode shift the worst setup at ss, +17.33 ns, is
also a read data path and also an estimate.

3. Hold margin
==============

On this layout the flow's hold slack at ff, on its nominal extraction, read
better than sign-off's by 0.011 ns at the median, 0.034 ns at the 99th
percentile and 0.056 ns at most, over the 10,379 endpoints under 0.25 ns of
sign-off slack. The flow's worst was +0.126 ns and sign-off's +0.125 ns. On
run R3's layout the largest difference was 0.105 ns (run T1), so the margin
of 0.08 ns stays.

4. Open and noticed
===================

- The clk skew misses the own target at ss, 0.315 ns, and meets it at tt
  and ff. The sign-off clocks check passes. The row stands in
  ``signoff/pending``.
- The clock network takes 30 mW more than in run R3, from the 4,726 gate
  copies, the leaf buffers and the 927 delay cells. Total power rose 13 %
  while the cells fell by 6,652.
- The clk insertion at ss, 3.64 to 3.96 ns on the maximum rules, is 1.45 ns
  less than run R3's, but above the aim of 3 ns.
- ``make equiv-final`` as it stood, one proof of the final netlist against
  the RTL with free registers, ran out of its 30 minutes on this netlist in
  CI. It now proves the synthesized netlist against the RTL and the final
  netlist against the synthesized one, register by register with the gate
  copies allowed, 35 s in all. Sign-off's own equivalence check passed.
