.. ----------------------------------------------------------------------------
.. r12_signoff.rst    Whole sign-off of release 1.4 from a clean clone
.. ----------------------------------------------------------------------------

====================================================
Run R12: whole sign-off of release 1.4, clean clone
====================================================

1. Run
======

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran as one invocation on a
clean clone at commit ``f772ad7``, with an empty HOME and the build folder
empty, in 40.4 minutes with exit status 0. It built the layout of run L1
bit for bit (final DEF ``9e1168d7...``), passed every own check and ended
in **SIGNOFF PASS** with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable. ``runs/r12_signoff.txt`` holds the check
lines and the summary, and ``runs/signoff.csv`` the figures it recorded.

::

   PASS  slack        42 of 42 items passed, 155 s
   PASS  clocks       16 of 16 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1511 s
   figures: ... power_mw=224.56 period_ns=9.433 setup_slack_ns=0.27624 hold_slack_ns=0.11006 ...
   SIGNOFF PASS mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Passed: sram-ports-shift, rate-sweep, class3-bench, scan-shift, scan-reset, xcheck, clock-skew,
           ir-report, check-floorplan, netlist-bench, sign-off mci

2. Figures
==========

The table compares release 1.4 with release 1.2 (run R7). Power, IR drop and
paths through the SRAMs rest on the SRAMs' typical-only view and are
estimates.

.. table:: Release 1.2 and release 1.4 at sign-off

   ==================================== ================ ================
   Figure                               Run R7 (1.2)     Run R12 (1.4)
   ==================================== ================ ================
   Worst setup, any check               +0.104 ns        +0.276 ns
   Setup, func at ss / tt / ff          +0.104 / +2.486  +0.309 / +2.460
                                        / +3.113         / +3.230
   Worst early check                    +0.055 ns        +0.110 ns
   Hold, func at ss / tt / ff           +0.289 / +0.118  +0.459 / +0.242
                                        / +0.055         / +0.131
   clk skew ss / tt / ff                0.246 / 0.176 /  0.234 / 0.159 /
                                        0.133 ns         0.114 ns
   clk insertion at ss                  3.668 to 3.914   3.503 to 3.737
   Clock-pin slew at tt                 137 ps           125 ps
   Synthesized cells                    47,441           47,753
   Placed cells, fill and taps aside    62,109           62,223
   Hold buffers                         1,025            1,168
   Wire, met1 to met4                   4.55 m           4.35 m
   Power at tt                          223.98 mW        224.56 mW
   Clock network (sign-off, own check)  40.2, 40.8 mW    39.3, 39.9 mW
   IR drop, sign-off                    0.76 %           0.75 %
   IR drop, own check VDD / VSS         1.49 / 1.13 %    1.50 / 1.14 %
   Coverage, lines / branches           100 / 99.2 %     100 / 99.2 %
   Mutants, all / control               100 / 95 %       100 / 95 %
   DRC markers, LVS                     0, clean         0, clean
   ==================================== ================ ================

The worst setup is now a reset recovery path at ss, from the core reset
synchronizer to a bank's select register, with +0.276 ns. The worst early
check is a reset removal at ff on the APB side, +0.110 ns. The netlist bench
read 18 cycles as the longest interval between block starts and LATENCY
29..29 in every frame on the RTL and on the final netlist, and the rate
sweep passed 120 of its 132 cases, the other 12 being its listed misses
(run B2).

3. Open and noticed
===================

- The own clock power target, 39.9 mW against 35 mW, stays in
  ``signoff/pending`` (runs T2, T3).
- The one mutant that survives is the known one in the fetcher's pairing of
  the windows' group ends (``doc/verification.rst``).
- ``runs/signoff.csv`` still holds release 1.3's ``mci_eco1`` rows of run
  R11, since the ECO's configuration is no longer run.
- The release run on this clone, run V5 (``runs/v5_release.txt``), ended
  in SIGNOFF PASS with 30 checks, the record check added.
