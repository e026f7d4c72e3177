.. ----------------------------------------------------------------------------
.. r10_signoff.rst    Clean-clone sign-off of releases 1.2 and 1.3
.. ----------------------------------------------------------------------------

=====================================================
Run R10: clean-clone sign-off of releases 1.2 and 1.3
=====================================================

1. Result
=========

Run R10 is ``make signoff SIGNOFF_ARGS="--record -j 14"`` as one invocation
on a clean clone at commit ``20bd298``, with an empty build folder and an
empty home folder. It took 120.8 minutes and exited with status 2, because
the ECO's sign-off failed.

- Release 1.2: the flow rebuilt the final DEF and netlist of commit
  ``3dd8642`` bit for bit (``final.def`` SHA-256 ``583e24e327e3b0a8...``, as
  runs R7 to R9), every own check passed, and ``signoff run
  signoff/mci.toml`` ended in **SIGNOFF PASS** with 29 checks passed.
- Release 1.3: ``make eco`` built the ECO from that layout, and its final
  DEF equals run C3's byte for byte. Every own check of the ECO passed:
  scan shift through all 16 chains, the core reset after scan shift with
  the SRAM port check, the four-state check on the ECO netlist, the clk
  skew at each corner (0.278, 0.197 and 0.144 ns), the IR check (VDD 1.49%,
  VSS 1.13%), the floorplan check on the placed ECO layout, the netlist bench
  on the patched RTL and the ECO netlist (latency 29 cycles, 18.00 cycles a
  block), both proofs of equivalence, and the nine mutants of the patch's
  lines.
- ``signoff run signoff/mci_eco1.toml`` ended in **SIGNOFF FAIL**: 25
  checks passed, and electrical, gatesim, power, ir and goals failed.

2. The ECO's failures
=====================

``electrical`` is a real miss of the layout. At ss 53 pins are over the
1 ns slew limit (worst ``load_slew137/A`` 2.863 ns) and 6 over their load
limits, all on the ECO's nets (section 6 of ``runs/c3_eco_layout.rst``).

The other four failures came from outside the run. While it ran, a stop
signal meant for a layout process in another build folder matched the
command lines of the run's simulations too, and ended two of the 24 gatesim
runs and the workload simulation that power and IR drop are computed from
(exit -15). Without that workload, ``power`` and ``ir`` had no activity and
the goal ``power_mw`` had no figure. The two gatesim runs passed when
repeated from their command files. The three checks were run again on the
same clone, with their own ``--out``, after the invocation: see section 4.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 323 s
           fail slew/func/ss_100C_1v60: 53 pins over; worst load_slew137/A 2.863 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 6 pins over; worst load_slew112/X 379.5 fF (at most 198.7)
   FAIL  gatesim      22 of 24 items passed, 552 s
           fail final/test=core_reset,cases=cases: fails from seed2: the bench exited with -15
   SIGNOFF FAIL mci_eco1 (not signed off): 25 passed; failed: gatesim, power, ir, electrical, goals

3. Figures before and after
===========================

The table gives the sign-off figures of the two layouts from this run.

.. table:: Release 1.2 and release 1.3 in run R10

   ===================================== ================ ================
   Figure                                Release 1.2      Release 1.3
   ===================================== ================ ================
   Setup WNS, worst (func ss)            +0.104 ns        +0.066 ns
   Hold WNS, worst                       +0.055 ns        +0.056 ns
   Slew and load                         met              53 and 6 pins over
   DRC markers, LVS                      0, clean         0, clean
   Router violations, antennas           0, 0             0, 0
   Equivalence, rtl                      proved           proved
   Frozen check, start cells moved       not applicable   passed, 0
   Cells added, removed (ceilings)                        306, 65 (340, 65)
   Nets rerouted (ceiling)                                495 (545)
   clk skew ss / tt / ff (own)           0.246 / 0.176 /  0.278 / 0.197 /
                                         0.133 ns         0.144 ns
   Total power at tt                     223.98 mW        224.19 mW [1]
   Synthesized cells                     47,441           47,807
   Verdict                               SIGNOFF PASS     SIGNOFF FAIL
   ===================================== ================ ================

[1] From the checks run again (section 4).

4. Checks run again
===================

``signoff run signoff/mci_eco1.toml --only gatesim,power,ir -j 14`` on the
clone of run R10, with its own ``--out``, after the invocation, took 12.7
minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 317 s
   PASS  power        4 of 4 items passed, 481 s
   PASS  ir           2 of 2 items passed, 759 s
   figures: power_mw=224.19

Total power at tt is 224.19 mW (release 1.2: 223.98 mW), 89.23 mW of it in
the macros and 40.25 mW in the clock network, and the static drop is 0.76%
(13.6 mV) on VDD and 0.64% on VSS, each an estimate on the SRAMs' typical
view. The goal ``power_mw`` (at most 240) holds on that figure. With these,
electrical stays the only failing check of release 1.3.

5. Not run
==========

The release run of release 1.3 (``--release``) was not run, since its
sign-off failed. CI's own run at the stop is the check of the landed
commit.
