.. ----------------------------------------------------------------------------
.. h2_handoff.rst    Hand-off views of the kept clock tree
.. ----------------------------------------------------------------------------

=============================================
Run H2: hand-off views of the kept clock tree
=============================================

1. Result
=========

``make handoff-check`` (4 threads) ran again on the layout that ``make gds``
builds at commit ``2c5b41e``, the layout of run R4, with the clock tree of
run T1. The abstract check ends in ``ABSTRACT PASS`` and the read-back in
``READBACK PASS``. Method, views and checks are those of run H1, and the
pins and supply pins are unchanged from it, since the outline and the pin
places are frozen.

The table gives the largest difference between a model arc and flat timing
of the block over every port, and the clock insertion at the registers
without derates or driving cells, before (run H1, layout of run R3) and
after.

.. table:: Read-back before and after

   ============================== ======================= =======================
   Figure                         Run H1                  Run H2
   ============================== ======================= =======================
   Largest arc difference, ss     11.5 ps                 10.0 ps
   Largest arc difference, tt     7.0 ps                  5.4 ps
   Largest arc difference, ff     5.4 ps                  4.8 ps
   clk insertion, ss (max RC)     4.659 / 4.843 / 5.062   3.516 / 3.672 / 3.832
   clk insertion, tt (nominal)    2.532 / 2.650 / 2.780   1.912 / 2.007 / 2.086
   clk insertion, ff (min RC)     1.675 / 1.756 / 1.839   1.260 / 1.327 / 1.376
   Least AXI input budget slack   +0.484 ns at ss         +1.058 ns at ss
   ============================== ======================= =======================

Insertion is given as least / mean / greatest in ns. The budget slack of
every port group at each corner stands in the integration notes, section
5.2. No boundary arc passes through an SRAM, so no figure here rests on the
typical-only SRAM view.

2. Not done
===========

As in run H1, no shift-mode model is written and no chip top was placed or
routed against the abstract.
