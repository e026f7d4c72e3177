.. ----------------------------------------------------------------------------
.. h6_handoff.rst    Hand-off views of release 1.3, run C4's layout
.. ----------------------------------------------------------------------------

======================================================
Run H6: hand-off views of release 1.3, run C4's layout
======================================================

1. Result
=========

``make eco-handoff`` (4 threads, about a minute) built the hand-off views from
the ECO database of run C4 (commit ``ceaad37``): the GDS with its pins drawn, the abstract LEF,
Liberty at ss, tt and ff and shift-mode Liberty at ss and ff, the SPEF of
each corner from its own extraction, the netlist and the SDC of each mode,
in ``build/eco/class3/handoff``. Each corner's views come from a session of
their own with that corner's Liberty alone loaded, so that the fast views
take no slow delay. The abstract check ends in ``ABSTRACT
PASS`` and the comparison with release 1.0's pins in ``PINS MATCH``:

.. code-block:: text

   abstract_pins: build/eco/class3/handoff/mci.lef against doc/abstract_pins_1.0.txt, 528 pins and 1106 shapes
   PINS MATCH

The ECO kept every port, pin shape and supply pin, so a chip top placed
against release 1.0 or 1.2 takes release 1.3's abstract unchanged. These
views replace run H5's, which were built from run C3's layout.

2. Not run
==========

The read-back of the models in a wrapper top against flat timing of the
block (``make handoff-check``, run H4 for release 1.2) was not run on
release 1.3's views.
