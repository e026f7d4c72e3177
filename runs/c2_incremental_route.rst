.. ----------------------------------------------------------------------------
.. c2_incremental_route.rst    Run C2: incremental route of the ECO
.. ----------------------------------------------------------------------------

====================================
Run C2: incremental route of the ECO
====================================

1. Run
======

After run C1 failed, run C2 routed the same first placement incrementally
on release 1.2's routed database (``eco/class3/route_incremental.tcl``,
``make eco-incremental-route``), with the flow's own layer adjustments. The
router closed with no violation in 2 minutes 20 seconds, and the routed
repair and fill that followed gave a layout with no start cell moved or
resized.

2. Result
=========

The router moved far more than the changed nets. ``scripts/eco_changes.py``
compared the final DEF with release 1.2's:

.. code-block:: text

   cells_added                230
   cells_removed              65
   cells_moved                0
   cells_resized              0
   nets_changed               278
   nets_rerouted_changed      362
   nets_rerouted_neighbours   393
   nets_rerouted              755
   neighbours rerouted on clock nets: 12 (such as clk_leaf_net_277, clk_leaf_net_34,
   clk_leaf_net_97, clk_leaf_net_98, clknet_0_pclk)

393 nets whose pins the ECO did not touch got new wires, 12 of them clock
nets, the pclk root net among them. This is the failing case of review
finding F1: the neighbours' timing and the clock tree were closed on the old
wires. The routed repair of that layout also placed 4 start cells anew to
make room for its buffers, until start cells were locked during the repair.

3. Outcome
==========

The incremental route is kept only to repeat this run. The ECO routes the
changed nets beside held wires (run C3).
