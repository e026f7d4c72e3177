.. ----------------------------------------------------------------------------
.. r7_signoff.rst    Whole sign-off of release 1.2
.. ----------------------------------------------------------------------------

=====================================
Run R7: whole sign-off of release 1.2
=====================================

1. Result
=========

``make signoff`` ran on a clean clone at commit ``3dd8642``, beside the
locked files. It built the design from the RTL to GDS and ran the own
checks, which all passed: scan shift, the four-state check, the clock skew
at each corner with no open item excusing a miss, the IR check, the
floorplan check and the bench on the final netlist. Its first invocation
asked the sign-off command for ``--record --release -j 14`` together, and
the command refused that with SIGNOFF ERROR, since a release run compares
its figures with a record that a run of its own must write. The sign-off
step was then run alone on the same clone by the script that ``make
signoff`` uses (``scripts/run_signoff.sh --out build/signoff-make/whole --
--record -j 14``). It took 78 minutes and ended in SIGNOFF PASS with 29
checks passed, and it wrote ``runs/signoff.csv``. The excerpt is
``runs/r7_signoff.txt``.

The release run (``--release``) was not made after it: it takes about as
long again and would not have ended within the session.

.. table:: Sign-off figures before (run R5) and after (run R7)

   ======================================= ================== ==================
   Figure                                  Run R5             Run R7
   ======================================= ================== ==================
   Setup WNS, func ss / tt / ff (ns)       +0.598 / +2.577 /  +0.104 / +2.486 /
                                           +3.242             +3.113
   Setup WNS, shift ss / tt / ff (ns)      +17.39 / +18.20 /  +16.89 / +17.94 /
                                           +18.53             +18.40
   Hold WNS, ss / tt / ff (both modes)     +0.362 / +0.147 /  +0.289 / +0.118 /
                                           +0.064             +0.055
   Synthesized cells                       47,483             47,441
   Placed cells, without fill and taps     62,937             62,109
   Cell area                               829,662 um2        818,182 um2
   Utilization (sign-off placement)        56.5 %             56.3 %
   Wire length, vias                       4.52 m, 626,521    4.55 m, 628,250
   Router violations, DRC, LVS             0, 0, clean        0, 0, clean
   clk mean arrival at ss (sign-off)       3.82 ns            3.96 ns
   clk skew, port skew (sign-off)          0.461, 0.269 ns    0.375, 0.188 ns
   Clock-pin slew (sign-off)               128 ps             137 ps
   Own clk skew ss / tt / ff               0.252 / 0.156 /    0.246 / 0.176 /
                                           0.110 ns           0.133 ns
   Power, sign-off workload at tt          245.9 mW           224.0 mW
   of it in the clock network              41.7 mW            40.2 mW
   of it in the SRAMs                      106.8 mW           89.2 mW
   Static IR drop (sign-off)               13.8 mV, 0.77 %    13.6 mV, 0.76 %
   Own IR check, VDD and VSS at tt         1.33 %, 1.05 %     1.49 %, 1.13 %
   Coverage, lines and branches            100 %, 99.2 %      100 %, 99.2 %
   Mutants, all and control                100 %, 95 %        100 %, 95 %
   ======================================= ================== ==================

Power rests on the SRAMs' typical-only view, with 3.5 mW added for each
macro, and is an estimate. The SRAMs' share fell by 17.6 mW, against the
17.4 mW that run E1 predicted from release 1.1's select activity. The own
IR check, which takes an activity of 0.1 everywhere, read 217.3 mW of cell
power against 207.2 mW for release 1.1, and its drop rose with it; sign-off's
drop on the workload fell. Global routing left 46 edges short of their
physical tracks (none in release 1.1), and the detailed router ended with no
violation.

2. Paths through the SRAMs
==========================

The SRAM views are typical only, and sign-off derates their cells by 10 %,
so every figure in the table below is an estimate: the worst slack of each
kind of path in mode func from the sign-off's timing reports.

.. table:: Worst slack through the SRAMs, mode func, ns (estimates)

   ==================================== ========= ========= =========
   Path                                 ss        tt        ff
   ==================================== ========= ========= =========
   Setup into the SRAM input pins       +5.114    +6.946    +7.740
   Setup, read data to staging flops    +1.606    +2.661    +3.113
   Hold into the SRAM input pins        +0.431    +0.233    +0.149
   Hold, read data to staging flops     +4.775    +4.866    +4.919
   ==================================== ========= ========= =========

The half-cycle read path at ss lost 0.50 ns against run R5 (+2.102 ns).
Its cause was traced afterwards to the read data wire of the worst path
(``runs/r8_signoff.rst``, section 2). The SRAM clock pins, now behind their port gates,
stay within the flops' range at every corner (run T3). The hold into the
SRAM pins at ff gained 10 ps.

3. Open and noticed
===================

- The own clock power target, 40.8 mW against 35 mW, stands in
  ``signoff/pending`` (runs T2, T3).
- Setup at ss has +0.104 ns against run R5's +0.598 ns, and hold at ff
  +0.055 ns against +0.064 ns: both meet, with less margin. The flow's own
  worst was +0.38 ns and +0.05 ns (``make gate``). Setup at ss was reached
  only with the last routed repair's margin of run R6.
- The release run was not made after this run. One started after run R8
  was cut off in its DRC step (``runs/r8_signoff.rst``). The one made after
  run R9, on the same layout, passed (run V3, ``runs/r9_signoff.rst``).
