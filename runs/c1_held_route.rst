.. ----------------------------------------------------------------------------
.. c1_held_route.rst    Run C1: changed nets routed beside held wires, failed
.. ----------------------------------------------------------------------------

=====================================================
Run C1: changed nets routed beside held wires, failed
=====================================================

1. Run
======

Run C1 was the first layout of the class 3 fallback ECO on release 1.2's
routed database (``make gds`` at ``3dd8642``). The netlist step copied the
fan-in cones of the 17 changed registers from the patched netlist (141
cells and the two new flops) and removed the 65 gates that the old cones
left without loads, which left 278 changed nets. Each cone cell was placed
at the mean of the pins on its nets, in a free site. The route step then
made the 63,934 other nets special, with their 1,379,841 shapes as special
wires, and routed only the 278 changed nets (``eco/class3/route.tcl`` as it
stood then).

2. Result
=========

The first placement put 58 pins under held met1, so the router stopped at
once on ``DRT-0073`` (no access point for ``eco_class3_034299/B`` and 57
more pins). With a way into each pin checked before a site was taken, the
route ran and left router violations that six calls did not clear:

.. code-block:: text

   held nets: 63934, with 1379841 shapes; nets to route: 278
   [WARNING DRT-9910] 1768 violations are left after 0 rounds; this call does not close the route.
   route call 1: 1768 violations
   route call 2: 1131 violations
   route call 3: 1060 violations
   route call 4: 500 violations
   [WARNING DRT-9910] 399 violations are left after 10 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room at the places above
   route call 5: 399 violations
   route call 6: 399 violations

All 399 were shorts and spacing faults between changed nets, such as
``Cut Short`` of ``eco_class3_net002182`` and ``eco_class3_net002216`` on
via3 at (1048.32, 484.25) um, in 50 um bins at x 1050 um and y 50 to 500 um.
That is the channel between next-window banks 1 and 2, which leads the APB
ports on the south edge to the register block north of the banks, and its
north mouth. Release 1.2's own global route has its densest edges in the
same channel. The cone cells, placed at the mean of their pins, lay halfway
between the ports and the registers, in and at the mouth of the channel, so
the cones' inner nets crossed it as well as the 45 port nets.

A variant that kept the wires of the 80 changed nets that only gained pins,
and let the router add their branches, did worse: 3,249 violations after the
first call, unchanged over five more.

3. Fix
======

The next layouts place each cone cell at the mean place of the registers
that it feeds, so that a cone sits at its registers and only its inputs
cross the channel. New cells keep out of the floorplan's blockages over the
channels and their mouths, which release 1.2's placement honoured as soft
blockages, and keep their own met1 clear of held met1. Run C3 routes so
with no violation. Run C2 meanwhile routed the first placement
incrementally.
