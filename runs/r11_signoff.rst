.. ----------------------------------------------------------------------------
.. r11_signoff.rst    Clean-clone sign-off of releases 1.2 and 1.3 (run C4)
.. ----------------------------------------------------------------------------

=====================================================
Run R11: clean-clone sign-off of releases 1.2 and 1.3
=====================================================

1. Result
=========

Run R11 is ``make signoff SIGNOFF_ARGS="--record -j 14"`` as one invocation
on a clean clone at commit ``55ac8ca``, with an empty build folder and an
empty home folder. It took 82.3 minutes and exited with status 2, because
the ECO's sign-off is not a pass. The excerpt is ``runs/r11_signoff.txt``.

- Release 1.2: the flow rebuilt the final DEF and netlist bit for bit
  (``final.def`` SHA-256 ``583e24e327e3b0a8...``, as runs R7 to R10), every
  own check passed, and ``signoff run signoff/mci.toml`` ended in
  **SIGNOFF PASS** with 29 checks passed.
- Release 1.3: ``make eco`` built the ECO from that layout, and its final
  DEF equals run C4's byte for byte (SHA-256 ``ea3efcdaf5ef9869...``). Every
  own check of the ECO passed: scan shift through all 16 chains, the core
  reset after scan shift with the SRAM port check, the four-state check on
  the ECO netlist, the clk skew at each corner (0.259, 0.185 and 0.138 ns),
  the IR check (VDD 1.49%, VSS 1.13%), the floorplan check on the placed
  ECO layout, the netlist bench on the patched RTL and the ECO netlist
  (latency 29 cycles, 18.00 cycles a block), both proofs of equivalence, and
  the nine mutants of the patch's lines.
- ``signoff run signoff/mci_eco1.toml`` ended in **SIGNOFF OPEN**: 29
  checks passed, and electrical is open, as ``signoff/pending`` lists it.

2. The open check
=================

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 181 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst eco_class3_034373/B 1.046 ns (at most 1), eco_class3_034367/Y 1.046 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 5 pins over; worst eco_class3_034373/B 1.046 ns (at most 1), eco_class3_034367/Y 1.046 ns (at most 1)
   SIGNOFF OPEN mci_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The five pins lie on two nets of the ECO in the register file: the output
of ``eco_class3_034367`` (nor2_1) with its two loads, at 1.046 ns, and a
buffered APB net from the south edge to ``eco_class3_034352`` and
``eco_class3_034353``, at 1.020 ns. No pin is over a load limit, and tt and
ff are within the limit. Run C4 gives the cause and the attempts.

3. Figures before and after
===========================

.. table:: Release 1.2 and release 1.3 in run R11

   ===================================== ================ ================
   Figure                                Release 1.2      Release 1.3
   ===================================== ================ ================
   Setup WNS, worst (func ss)            +0.104 ns        +0.085 ns
   Hold WNS, worst (func ff)             +0.055 ns        +0.056 ns
   Slew and load                         met              5 pins over slew
                                                          (1.046 ns), 0
   DRC markers, LVS                      0, clean         0, clean
   Router violations, antennas           0, 0             0, 0
   Equivalence, rtl                      proved           proved
   Frozen check, start cells moved       not applicable   passed, 0
   Cells added, removed (ceilings)                        222, 65 (340, 65)
   Nets rerouted (ceiling)                                421 (545)
   clk skew ss / tt / ff (own)           0.246 / 0.176 /  0.259 / 0.185 /
                                         0.133 ns         0.138 ns
   clk insertion at ss (own)             3.668 to 3.914   3.669 to 3.929
   Total power at tt                     223.98 mW        224.08 mW
   Static drop at tt, VDD                0.76%            0.76%
   Synthesized cells                     47,441           47,807
   Verdict                               SIGNOFF PASS     SIGNOFF OPEN
   ===================================== ================ ================

Total power at tt is 224.08 mW, 89.23 mW of it in the macros and 40.25 mW
in the clock network; the drop is 13.6 mV on VDD and 11.5 mV on VSS. Both
are estimates on the SRAMs' typical view.

4. Release run
==============

``signoff run signoff/mci_eco1.toml --release -j 14`` on the same clone,
after the invocation, is run V4 (``runs/v4_release.txt``). It took 24.3
minutes and ended in **SIGNOFF FAIL** with 30 checks passed: the release
bars fail an open item, and electrical is the only one.
