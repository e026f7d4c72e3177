.. ----------------------------------------------------------------------------
.. r5_signoff.rst    Whole sign-off of release 1.1
.. ----------------------------------------------------------------------------

=====================================
Run R5: whole sign-off of release 1.1
=====================================

1. Result
=========

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone at commit
``5bc7cac``, beside the locked files. It built the design from the RTL to
GDS, ran the own checks and then the sign-off command whole, in both modes
and at all three corners, and wrote ``runs/signoff.csv``. The clone's final
DEF equals that of the working tree (same SHA-256). The whole target took
83 minutes, 67 of them in the sign-off run. The
excerpt is ``runs/r5_signoff.txt``.

Every own check passed: scan shift, the four-state check, the clock skew at
each corner with no open item excusing a miss, the IR check, the floorplan
check and the bench on the final netlist. The sign-off run ends in
SIGNOFF OPEN: 28 checks passed and the goals check failed only on
the total power goal of release 1.1, 245.9 mW against 240 mW, which
``signoff/pending`` lists after the three tree designs of run T2.

.. table:: Sign-off figures before (run R4) and after (run R5)

   ======================================= ================== ==================
   Figure                                  Run R4             Run R5
   ======================================= ================== ==================
   Setup WNS, func ss / tt / ff (ns)       +0.459 / +2.505 /  +0.598 / +2.577 /
                                           +3.225             +3.242
   Setup WNS, shift ss / tt / ff (ns)      +17.33 / +18.17 /  +17.39 / +18.20 /
                                           +18.53             +18.53
   Hold WNS, ss / tt / ff (both modes)     +0.440 / +0.223 /  +0.362 / +0.147 /
                                           +0.125             +0.064
   Placed cells, without fill and taps     65,420             62,937
   Hold buffers                            1,324              1,549
   Clock gates, own leaf buffers           4,783, 564         2,694, 354
   Tree buffers, delay cells (clk)         353, 927           353, 544
   Cell area                               879,022 um2        829,662 um2
   Utilization (sign-off placement)        57.3 %             56.5 %
   Wire length, vias                       4.54 m, 643,201    4.52 m, 626,521
   Router violations, DRC, LVS             0, 0, clean        0, 0, clean
   clk mean arrival at ss (sign-off)       3.92 ns            3.82 ns
   clk skew, port skew (sign-off)          0.444, 0.228 ns    0.461, 0.269 ns
   Clock-pin slew (sign-off)               108 ps             128 ps
   Own clk skew ss / tt / ff               0.315 / 0.174 /    0.252 / 0.156 /
                                           0.117 ns           0.110 ns
   Power, sign-off workload at tt          262.0 mW           245.9 mW
   of it in the clock network              58.5 mW            41.7 mW
   of it in the SRAMs                      106.8 mW           106.8 mW
   Static IR drop (sign-off)               15.5 mV, 0.86 %    13.8 mV, 0.77 %
   Own IR check, VDD and VSS at tt         1.43 %, 1.11 %     1.33 %, 1.05 %
   ======================================= ================== ==================

Sign-off's clk skew is over every register pair that it times and counts
the clock gates' own pins, and is no target; the own check's figure is over
the flops and SRAM clock pins at each corner's extraction. Global routing
left no edge beyond its physical tracks, and the detailed router ended with
no violation.

2. Paths through the SRAMs
==========================

The SRAM views are typical only, and sign-off derates their cells by 10 %,
so every figure in the table below is an estimate: the worst slack of each
kind of path in mode func from the sign-off's timing reports.

.. table:: Worst slack through the SRAMs, mode func, ns (estimates)

   ==================================== ========= ========= =========
   Path                                 ss        tt        ff
   ==================================== ========= ========= =========
   Setup into the SRAM input pins       +4.529    +6.648    +7.557
   Setup, read data to staging flops    +2.102    +2.913    +3.245
   Hold into the SRAM input pins        +0.407    +0.207    +0.139
   Hold, read data to staging flops     +4.600    +4.810    +4.905
   ==================================== ========= ========= =========

In mode shift the worst setup at ss, +17.39 ns, is also a read data
path and also an estimate.

3. Open and noticed
===================

- The total power goal, 245.9 mW against 240 mW, and the own clock power
  target, 42.2 mW against 35 mW, stand in ``signoff/pending`` (run T2).
- Setup at ss has +0.598 ns against run R4's +0.459 ns, and hold at ff
  +0.064 ns against +0.125 ns: both meet, with less margin. The flow's own
  worst was +0.51 ns and +0.12 ns (``make gate``).
- The hold margin of the flow (0.08 ns) was not measured again against
  sign-off on this layout.
