.. ----------------------------------------------------------------------------
.. p1_first_placement.rst    First placement of the full design
.. ----------------------------------------------------------------------------

==================================
Run P1: first full-size placement
==================================

1. Result
=========

The full netlist of run S1 was taken through floorplan, power grid, scan
swap, global placement, scan stitch and detailed placement (``make place``,
8 threads). Timing is at ss, 1.60 V, 100 C in mode func, with scan flops,
57 clock gates, 5% derates (10% on the SRAMs), 0.30 ns setup uncertainty
and ideal clocks.

.. table:: Placed figures of run P1

   ==================================== ===============================
   Figure                               Value
   ==================================== ===============================
   Core                                 3174.9 x 1985.6 um, ratio 1.60
   Die                                  6.41 mm2 (limit 7)
   Start utilization, macros and halos  57.97%
   Setup WNS and TNS before repair      -0.61 ns, -2.39 ns
   Setup WNS and TNS after repair       +0.69 ns, 0.00 ns
   Hold WNS (ideal clocks)              +0.10 ns
   SRAM read path (half cycle)          +1.92 ns
   Worst SRAM input slew                0.71 ns (din0), 0.62 ns (addr0)
   Scan chains                          15 of about 1,100 flops on clk, 1 of 191 on pclk
   ==================================== ===============================

Before repair the worst endpoints were the AXI address outputs and the
next-frame banks' write data registers:

::

   m_axi_araddr[26] (output)                                    4.43    5.05   -0.61 (VIOLATED)
   u_next_window.g_bank[5].u_bank.write_data_pin[17]$_DFF_P_/D  8.64    8.98   -0.34 (VIOLATED)

The write data leave the fetcher's fill buffers, which sit near the AXI pins
in the north, pass the word select and cross the core to the south bank row.
Setup repair with ideal clocks at the end of detailed placement closes both.

2. Trial not kept (run P2)
==========================

A further register on each window's write request, in the fetcher, was
tried to split that run. The placer put the new register beside the
next-frame banks, so the long run moved ahead of it. The worst write path
before repair went from -0.34 to -0.49 ns and WNS after repair from +0.69 to
+0.62 ns, for 500 more flops and a cycle more fill latency. The change was
taken back. The SRAM input slews meet the design's 1.0 ns limit, and the
pins stand under ``[[timing.macro_pin]]`` because the view's own 0.04 ns
limit lies beyond every cell of the kit.

3. Placement density
====================

The global placement density of 0.50 was chosen on an earlier netlist from
setup WNS before repair at 0.40, 0.45, 0.50, 0.55 and 0.66 (-0.52, +0.04,
+0.18, -0.94 and -0.74 ns). Those figures swing by about 0.6 ns with small
netlist changes, so the choice is weak and is to be judged again at global
route.

4. Not checked here
===================

Clock tree, routing, extraction, hold at the fast corner, the shift mode's
hold, IR drop, DRC and LVS need the later stages. ``signoff run --early`` on
the placed DEF passes lock, sdc, constrained, exceptions and taps in both
modes (verdict PARTIAL).
