.. ----------------------------------------------------------------------------
.. h1_handoff.rst    Hand-off views and their read-back
.. ----------------------------------------------------------------------------

==========================================
Run H1: hand-off views and their read-back
==========================================

1. Result
=========

``make handoff-check`` (views and read-back, 4 threads, 118 s) ran at commit
``886f437`` on the layout of run R3, which ``make gds`` rebuilt unchanged
(``final.def`` SHA-256 ``ec59281d``, ``final.v`` ``25bc1856``). The abstract
check ends in ``ABSTRACT PASS`` and the read-back in ``READBACK PASS``.

The views were written as the following table lists. Each corner's SPEF and
model come from a session of its own on that corner's extraction, and every
model from the func constraints without their driving cells.

.. table:: Views of run H1 in build/handoff

   ======================== ======== ================================================
   File                     Size     Content
   ======================== ======== ================================================
   ``mci.gds``              145 MB   final GDS, pin shapes also on the drawn datatype
   ``mci.lef``              0.27 MB  abstract, 528 pins, every used layer blocked
   ``mci.v``                31 MB    final netlist
   ``mci_ss.spef``          123 MB   maximum RC rules, 1,213,373 coupling capacitors
   ``mci_tt.spef``          120 MB   nominal RC rules, 1,180,064 coupling capacitors
   ``mci_ff.spef``          116 MB   minimum RC rules, 1,126,468 coupling capacitors
   ``mci_{ss,tt,ff}.lib``   1.5 MB   timing model of each corner, mode func
   ``mci_func.sdc``         0.20 MB  func constraints as timed on the layout at tt
   ``mci_shift.sdc``        0.20 MB  shift constraints as timed on the layout at tt
   ======================== ======== ================================================

2. Abstract
===========

The abstract written before this run took each shape of the layout, bloated
and merged, and held 453,124 pwell rectangles (20 MB). The new check found
li1, met1 and met3 shapes of the GDS outside its obstructions, where a top
could route into them:

::

   FAIL li1.drawing: GDS shapes outside the obstructions, first at (2371355,1550730;2371785,1554100)
   FAIL met1.drawing: GDS shapes outside the obstructions, first at (1256650,1517520;1433890,1517660)
   FAIL met3.drawing: GDS shapes outside the obstructions, first at (1586145,1531525;1588315,1532470)

The abstract now blocks every layer that the block uses over the whole
outline, so the top routes nothing across it. The flow's GDS also held all
526 signal pins on the pin datatype, none of them wholly covered by drawn
metal. ``make handoff`` now draws the top cell's pin shapes in metal, and
the check passes on 528 pins (526 signal pins, VDD with 72 straps and VSS
with 73).

3. Read-back
============

Each corner's model was timed in a generated wrapper that instantiates the
abstract, and the block flat from the hand-off netlist and the same corner's
SPEF, both under the func constraints with port delays counted from the
clock ports. The arcs are read off the paths, as setup and hold of each
input to its clock pin and each output's time from the clock pin. Budget slack
counts the constraints' port budgets from the mean clock insertion at the
registers, read through the model.

The tables below give, for each port group, the worst late arc (setup, or
clock to output at its latest), the worst early arc (hold, or clock to
output at its earliest), block against model, the largest difference of any
port of the group, and the least budget slack of the model. Insertion rows
give the least, mean and greatest clock arrival at the registers without
derates, and the model's clock tree paths. Times are in ns, differences in
ps.

.. table:: Read-back at ss (maximum RC)

   ================== ===== ================= ===== ================== ===== =================
   Group              Clock Late, block/model Diff. Early, block/model Diff. Slack late/early
   ================== ===== ================= ===== ================== ===== =================
   Insertion          clk   5.062 / 5.074     11.5  4.659 / 4.659      0.0   mean 4.843
   Insertion          pclk  1.072 / 1.072     0.0   1.032 / 1.032      0.0   mean 1.041
   AXI read inputs    clk   -0.894 / -0.894   1.4   3.791 / 3.791      1.4   +0.484 / +1.002
   AXI read outputs   clk   7.878 / 7.884     11.0  6.174 / 6.171      6.0   +1.392 / +1.278
   Vector inputs      clk   -2.494 / -2.494   1.1   3.886 / 3.885      1.4   +2.984 / +0.908
   Vector ready       clk   8.078 / 8.084     6.0   7.112 / 7.108      4.0   +2.092 / +2.215
   Stream ready       clk   -0.733 / -0.732   0.7   3.830 / 3.830      0.1   +0.822 / +0.963
   Stream outputs     clk   6.949 / 6.955     7.0   5.562 / 5.560      5.0   +2.821 / +0.667
   APB inputs         pclk  5.599 / 5.598     5.4   0.157 / 0.156      0.8   +7.611 / +0.835
   APB outputs        pclk  3.496 / 3.497     3.0   2.026 / 2.026      2.0   +11.791 / +0.935
   Scan inputs 0-14   clk   -2.139 / -2.140   0.9   3.925 / 3.925      0.8   +1.730 / +0.868
   Scan input 15      pclk  0.716 / 0.720     4.0   -0.216 / -0.215    0.5   +12.489 / +1.206
   ================== ===== ================= ===== ================== ===== =================

.. table:: Read-back at tt (nominal RC)

   ================== ===== ================= ===== ================== ===== =================
   Group              Clock Late, block/model Diff. Early, block/model Diff. Slack late/early
   ================== ===== ================= ===== ================== ===== =================
   Insertion          clk   2.780 / 2.780     0.0   2.532 / 2.532      0.0   mean 2.650
   Insertion          pclk  0.602 / 0.602     0.0   0.577 / 0.577      0.0   mean 0.586
   AXI read inputs    clk   -0.521 / -0.520   1.2   2.134 / 2.134      1.2   +2.303 / +0.466
   AXI read outputs   clk   4.224 / 4.228     5.0   3.316 / 3.316      3.0   +2.854 / +0.616
   Vector inputs      clk   -1.511 / -1.512   1.2   2.130 / 2.131      0.8   +4.195 / +0.469
   Vector ready       clk   4.312 / 4.319     7.0   3.841 / 3.840      1.0   +3.664 / +1.140
   Stream ready       clk   -0.520 / -0.519   0.7   2.129 / 2.129      0.2   +2.802 / +0.471
   Stream outputs     clk   3.755 / 3.758     3.0   3.016 / 3.015      1.0   +3.825 / +0.315
   APB inputs         pclk  2.791 / 2.789     5.1   0.139 / 0.139      0.1   +10.874 / +0.396
   APB outputs        pclk  1.834 / 1.834     2.0   1.077 / 1.076      2.0   +13.006 / +0.440
   Scan inputs 0-14   clk   -1.225 / -1.225   1.0   2.144 / 2.144      0.6   +3.008 / +0.456
   Scan input 15      pclk  0.322 / 0.326     4.0   -0.075 / -0.075    0.0   +13.334 / +0.611
   ================== ===== ================= ===== ================== ===== =================

.. table:: Read-back at ff (minimum RC)

   ================== ===== ================= ===== ================== ===== =================
   Group              Clock Late, block/model Diff. Early, block/model Diff. Slack late/early
   ================== ===== ================= ===== ================== ===== =================
   Insertion          clk   1.839 / 1.839     0.0   1.675 / 1.675      0.0   mean 1.756
   Insertion          pclk  0.405 / 0.405     0.0   0.389 / 0.389      0.0   mean 0.395
   AXI read inputs    clk   -0.400 / -0.401   0.9   1.432 / 1.433      0.9   +3.078 / +0.273
   AXI read outputs   clk   2.741 / 2.742     3.0   2.184 / 2.184      1.0   +3.447 / +0.378
   Vector inputs      clk   -1.034 / -1.033   1.0   1.435 / 1.435      0.7   +4.610 / +0.271
   Vector ready       clk   2.816 / 2.817     1.0   2.532 / 2.531      1.0   +4.272 / +0.725
   Stream ready       clk   -0.432 / -0.432   0.1   1.427 / 1.426      0.9   +3.609 / +0.280
   Stream outputs     clk   2.462 / 2.462     1.0   1.986 / 1.986      1.0   +4.227 / +0.180
   APB inputs         pclk  1.691 / 1.693     5.4   0.122 / 0.122      0.1   +12.165 / +0.223
   APB outputs        pclk  1.178 / 1.178     1.0   0.708 / 0.708      0.5   +13.465 / +0.263
   Scan inputs 0-14   clk   -0.852 / -0.852   1.0   1.438 / 1.438      0.7   +3.529 / +0.268
   Scan input 15      pclk  0.172 / 0.171     0.5   -0.034 / -0.034    0.1   +13.685 / +0.379
   ================== ===== ================= ===== ================== ===== =================

The models' arcs follow the block's within 11.5 ps at ss, 7.0 ps at tt and
5.4 ps at ff, against the check's 15 ps. The largest differences are on
outputs at ss, where the model's tables are read between their load points.
The models carry no derate on their clock-to-output arcs and clock tree
paths, so the top's own derates apply to them, as in the wrapper. Their
setup and hold arcs already hold the derates.

No boundary path passes through an SRAM, so no arc in the tables rests on
the typical-only SRAM view. Paths inside the block through the SRAMs, which
the models do not carry, are timed at ss and ff on that view with a 10 %
derate and are estimates.

The budget slack at ss is larger than sign-off's (+0.484 ns for the AXI
inputs against the +0.183 ns of run R3), because sign-off counts the budget
from a reference register's derated clock arrival and drives the inputs
with a ``sky130_fd_sc_hd__buf_4``.

4. Open and noticed
===================

- ``rst_n`` and ``presetn`` are bounded in the block by a maximum delay of
  one clk period without clock insertion. The models give them a setup arc
  to the clock pin that counts the insertion (-1.091 ns at ss, against
  +0.315 ns of data and recovery in the block), so at a top the same bound
  reads the insertion delay as extra slack.
- The func constraints' false path to ``scan_out`` is left out of the models
  (``LPN-0006``), which time ``scan_out`` from ``clk`` and ``pclk``. The
  wrapper, read with the same constraints, times none of them.
- The models are of mode func only. Shift is handed off as constraints.
- The read-back took the wrapper as a netlist. The abstract was read by the
  layout tool and matched to the models' pins, but no top was placed or
  routed against it.
