.. ----------------------------------------------------------------------------
.. l1_layout.rst    Layout of release 1.4, clock leaves and seed
.. ----------------------------------------------------------------------------

==============================================
Run L1: layout of release 1.4, leaves and seed
==============================================

1. Start
========

Release 1.4's RTL (commit ``181b227``, the fetch change with CLASS3_FALLBACK)
went through the unchanged flow of release 1.2, seed 2, in about three
minutes to GDS. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on
that layout gave setup +0.398 ns and hold +0.031 ns, and failed one item:

::

   FAIL  clocks       14 of 16 items passed, 315 s
         fail slew/func/tt_025C_1v80: 529.85 ps (at most 150), u_conditioner.write_word[30]$_DFFE_PP_/CLK; 3 of 16744 pins over

Its clk tree also ended later than release 1.0's: 4.162 to 4.395 ns at ss
(``make clock-sinks``), against release 1.0's 3.644 to 3.959 ns, to which a
chip top placed against release 1.0 is balanced.

2. Clock leaves
===============

The failing pin's gate copy, ``u_conditioner.u_datapath_gate.u_cell_19``,
stood 424 um from its only flop. After the scan stitch the two lay 5 um
apart, at (303.6, 774.9) and (298.5, 773.5), inside the soft blockage over
a channel between SRAMs. Legalization at the detailed placement moved the
gate 210 um up and the flop 210 um down (``max displacement 212.3 u``). Two
leaf buffers, ``clk_leaf_150`` and ``clk_leaf_523``, had the same fate at 336
and 168 um. Every other leaf of 5,332 stayed within 53 um of its flops.

Commit ``e5548c6`` moves a clock leaf whose farthest flop lies more than
120 um away (twice the clustering span) back to the mean place of its flops
after legalization, and legalizes again. It moved 3 leaves on seed 2 and 3
on seed 3.

3. Seed
=======

The table gives the clk insertion at ss of ``make clock-sinks`` on the routed
layout for each placement seed. The placements differ only in their seed.

.. table:: clk tree by placement seed, ss

   ====== ============== ================ ===========
   Seed   Leaves moved   Insertion (ns)   Skew (ns)
   ====== ============== ================ ===========
   1      not run        4.173 to 4.420   0.248
   2      not run        4.162 to 4.395   0.233
   2      3              4.133 to 4.400   0.267
   3      not run        3.793 to 4.032   0.239
   3      3              3.503 to 3.737   0.234
   4      not run        4.014 to 4.249   0.235
   5      0              3.885 to 4.129   0.244
   6      0              4.258 to 4.509   0.251
   ====== ============== ================ ===========

"Not run" marks layouts before the leaf pass. Only seed 3 with the leaf pass
ends before release 1.0's insertion, and the flow takes it, as release 1.2
took seed 2 among the seeds of its netlist (run T3). The causes of the
spread were not found beyond the tree builder's response to the placement.

4. Result
=========

On seed 3 with the leaf pass, sign-off's ``slack``, ``electrical`` and
``clocks`` checks passed: setup +0.276 ns, hold +0.110 ns, no slew, load or
clock-pin miss. Global routing left 3 edges short of tracks. Its layout was
rebuilt bit for bit by ``make gds`` in the work tree (final DEF
``9e1168d7...``), and run R12 signs it off from a clean clone.
