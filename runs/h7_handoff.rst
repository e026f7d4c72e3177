.. ----------------------------------------------------------------------------
.. h7_handoff.rst    Hand-off views of release 1.4
.. ----------------------------------------------------------------------------

=====================================
Run H7: hand-off views of release 1.4
=====================================

``make handoff-check`` (4 threads) ran in the work tree on the layout that
``make gds`` builds at commit ``f772ad7``, the same final DEF as run R12
(``9e1168d7...``). The abstract check ended in ``ABSTRACT PASS``, the pin
comparison with release 1.0 in ``PINS MATCH``, and the read-back in
``READBACK PASS: every arc within 15 ps``. The table gives the largest
difference between a model arc and flat timing of the block over every
port, and the clock insertion at the registers without derates or driving
cells, against run H4 (release 1.2).

.. table:: Read-back of releases 1.2 and 1.4

   ============================== ======================= =======================
   Figure                         Run H4                  Run H7
   ============================== ======================= =======================
   Largest arc difference, ss     11.0 ps                 9.6 ps
   Largest arc difference, tt     5.3 ps                  12.0 ps
   Largest arc difference, ff     5.1 ps                  5.7 ps
   Shift models, ss / ff          11.0 / 5.4 ps           9.6 / 5.7 ps
   clk insertion, ss (max RC)     3.494 / 3.620 / 3.740   3.371 / 3.501 / 3.605
   clk insertion, tt (nominal)    1.898 / 1.979 / 2.074   1.827 / 1.913 / 1.986
   clk insertion, ff (min RC)     1.244 / 1.313 / 1.377   1.206 / 1.270 / 1.321
   ============================== ======================= =======================

The insertion is given least / mean / greatest. The least slack on the port
budgets through the models, with the chip's registers at the mean insertion,
stands in the integration notes, section 5.2. No chip top was placed or
routed against these views.
