.. ----------------------------------------------------------------------------
.. h5_handoff.rst    Hand-off views of release 1.3
.. ----------------------------------------------------------------------------

=====================================
Run H5: hand-off views of release 1.3
=====================================

1. Result
=========

``make eco-handoff`` (4 threads, one minute) built the hand-off views from
the ECO database of run C3: the GDS with its pins drawn, the abstract LEF,
Liberty at ss, tt and ff and shift-mode Liberty at ss and ff, the SPEF of
each corner from its own extraction, the netlist and the SDC of each mode,
in ``build/eco/class3/handoff``. The abstract check ends in ``ABSTRACT
PASS`` and the comparison with release 1.0's pins in ``PINS MATCH``:

.. code-block:: text

   abstract_pins: build/eco/class3/handoff/mci.lef against doc/abstract_pins_1.0.txt, 528 pins and 1106 shapes
   PINS MATCH

The ECO kept every port, pin shape and supply pin, so a chip top placed
against release 1.0 or 1.2 takes release 1.3's abstract unchanged.

2. Not run
==========

The read-back of the models in a wrapper top against flat timing of the
block (``make handoff-check``, run H4 for release 1.2) was not run on
release 1.3's views.
