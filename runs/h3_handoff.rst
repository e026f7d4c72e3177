.. ----------------------------------------------------------------------------
.. h3_handoff.rst    Hand-off views of release 1.1
.. ----------------------------------------------------------------------------

=====================================
Run H3: hand-off views of release 1.1
=====================================

1. Result
=========

``make handoff-check`` (4 threads) ran on the layout that ``make gds``
builds at commit ``5bc7cac``, the clock tree of run T2. The abstract check
ends in ``ABSTRACT PASS``, the pin comparison with release 1.0 in ``PINS
MATCH``, and the read-back in ``READBACK PASS``. The read-back now also
takes the shift-mode models at ss and ff.

The pin comparison holds the abstract's outline, every pin's name,
direction, use, layer and shapes, and the supply pins at the strap ends
against release 1.0's list (``doc/abstract_pins_1.0.txt``, 528 pins and
1,106 shapes): none differs, so a chip top placed against the 1.0 abstract
takes 1.1 unchanged.

The table gives the largest difference between a model arc and flat timing
of the block over every port, and the clock insertion at the registers
without derates or driving cells, before (run H2, release 1.0) and after.

.. table:: Read-back before and after

   ============================== ======================= =======================
   Figure                         Run H2                  Run H3
   ============================== ======================= =======================
   Largest arc difference, ss     10.0 ps                 8.0 ps
   Largest arc difference, tt     5.4 ps                  7.0 ps
   Largest arc difference, ff     4.8 ps                  5.3 ps
   Shift models, ss / ff          not written             8.0 / 5.3 ps
   clk insertion, ss (max RC)     3.516 / 3.672 / 3.832   3.463 / 3.581 / 3.716
   clk insertion, tt (nominal)    1.912 / 2.007 / 2.086   1.886 / 1.957 / 2.042
   clk insertion, ff (min RC)     1.260 / 1.327 / 1.376   1.246 / 1.299 / 1.356
   Pins against release 1.0       (is release 1.0)        PINS MATCH
   ============================== ======================= =======================

Insertion is given as least / mean / greatest in ns. The largest
differences lie on ``vec_ready``'s clock-to-output at ss and tt and on the
APB and AXI inputs' setup at ff, all within the 15 ps that the check
allows. The budget slack of every port group at each corner stands in the
integration notes, section 5.2. No boundary arc passes through an SRAM.

2. Not done
===========

No chip top was placed or routed against the abstract. The shift models
were read back at ss and ff only, the corners they are written for.
