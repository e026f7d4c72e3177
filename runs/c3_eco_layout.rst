.. ----------------------------------------------------------------------------
.. c3_eco_layout.rst    Run C3: the class 3 ECO layout
.. ----------------------------------------------------------------------------

==============================
Run C3: the class 3 ECO layout
==============================

1. Run
======

Run C3 is ``make eco`` at commit ``6937e69`` (the layout of ``cd76228`` too) on release 1.2's routed
database, with eight threads, and the ECO's own checks on its layout. It
follows runs C1 and C2 with three changes: each cone cell is placed at the
registers that it feeds and outside the channel blockages, new cells keep
their own met1 clear of held met1, and thin obstructions keep new wires at
the trunks' rule spacing from the clock trees' met3 and met4 wires. The
repair and the route run twice. The netlist step copied 141 cone cells and
the two flops and removed 65 gates, the first route routed the 278 changed
nets beside 63,934 held nets with no violation, and the two repairs added
107 and 40 buffers. Each of the three routes ended with no router
violation and released no neighbour.

The first attempt at the clock guard covered the trunk wires themselves and
left 3,982 violations between the guards and the trunks. Guards on every
clock net, with a piece left out where it would come near any held wire,
routed clean. Without guards the clk trunks took up to 27 fF more coupling
(``clknet_0_clk`` 0.165 to 0.192 pF) and the clk skew at ss rose from 0.246
to 0.313 ns. The first repair alone left ``apb_pwdata[14]`` to
``conf_slope[0]`` 1.61 ns short at ss once the second route had detoured
round held wires, which the second round mended.

2. Changes against release 1.2
==============================

The sign-off command's frozen check (``--only frozen,goals``) on this
layout gave the counts below, which ``make eco-changes`` splits further. The
table gives each against its ceiling from the specification, section 7.6.

.. table:: Changes against their ceilings

   =========================== ======= ======= ================================================
   Figure                      Count   Ceiling Note
   =========================== ======= ======= ================================================
   Start cells moved           0       0       start cells locked
   Start cells resized         0       0       start cells dont_touch
   Cells added                 306     340     141 cone cells, 2 flops, 147 repair buffers,
                                               16 antenna loads; the router's 30 diodes are
                                               not counted
   Cells removed               65      65      gates of the old cones
   Nets rerouted               495     545     425 changed nets and the 70 nets of the removed
                                               gates; no neighbour
   Fillers given way           440     none    not counted by the frozen check
   Fillers added               457     none    in the gaps beside new cells
   =========================== ======= ======= ================================================

The ceiling on nets rerouted was first set at 475 without the removed nets,
which the check counts; the first check read 495 and the derivation was
corrected to 545 before run R10.

3. Timing through the new cones
===============================

The flow's timing on the kit's maximum rules at ss and minimum at ff
(``reports/eco_final_timing.rpt``) gives these worst paths through new
cells:

.. code-block:: text

   setup ss  cfg_conf_low[0] -> u_stager.mix_weight[1]            clk    +0.296 ns
   setup ss  apb_pwdata[14] -> u_registers.conf_slope[0]          pclk   +1.762 ns
   max  ss   u_registers.class3_fallback -> cfg_class3_fallback   delay  +7.259 ns
   hold ff   cfg_conf_slope[1] -> u_stager.mix_weight[4]          clk    +0.395 ns
   hold ff   conf_low[2] -> conf_low[2]                           pclk   +0.291 ns

4. Own checks
=============

.. code-block:: text

   corner clock  sinks    least greatest     mean   skew  limit
   ss     clk    16567    3.680    3.958    3.812  0.278   0.28
   tt     clk    16567    1.997    2.193    2.080  0.197   0.28
   ff     clk    16567    1.306    1.450    1.377  0.144   0.28

The clk skew at ss is 2 ps under its limit, against 0.246 ns in release
1.2. The latest sink is still a next-window write-data flop, and the
earliest a lane flop, as in release 1.2. Nine mutants of the patch's lines
(``make eco-mutants``) were all caught on the patched bench, and a mutant
that changes nothing survived and failed the script, as it must. The other
own checks of ``make signoff`` ran on this layout in run R10.

5. Global-route overflow
========================

Release 1.2's own global route left 46 edges short of their tracks (run R7).
Its congestion report places the crowded gcells in the channel between
next-window banks 1 and 2 (x 1,047 to 1,094 um), south of the banks (y 86 to
531 um) and north of them (y 1,475 to 1,919 um), along the north edge at x
800 to 1,200 um, and in the west channel between the bank rows (x 300 to 500
um, y 900 to 1,000 um). The ECO's own global routes, with the held wires
counted, left 2, 3 and 3 edges short, which the detailed router closed. A
fresh global route of every net of each final layout at the flow's settings
(``make eco-overflow``) left 81 edges short on release 1.2's layout and 133
on the ECO's, the added ones mostly south of the banks between x 400 and
1,000 um, where the new cones and the APB nets lie. So the ECO adds no
router violation, but a fresh global route of its layout finds 52 more
edges short than one of release 1.2's.

6. Slew and load left by the last route
========================================

The sign-off of this layout (run R10) found 53 pins over the 1 ns slew limit
at ss (worst ``load_slew137/A`` at 2.863 ns) and 6 pins over their load
limits, all on nets of the ECO. The flow's own report at the end of the
ECO, on the kit's maximum rules, shows the same pins (55 over slew, worst
2.73 ns, and 6 over load), which went unread before the sign-off. The
second repair was timed on the second route's wires, and the third route
rerouted every changed net again beside held wires, with detours that the
repair had not seen.

One more attempt after run R10 rerouted only the nets that the second
repair changed, let the repair's buffers stand in the channels between the
SRAMs (not in their mouths) and routed again every net that the repair left
without wires. It left 49 pins over slew (worst 2.59 ns) and 3 over load,
and needed 31 of release 1.2's nets released from their wires. Since that
is not clean either and moves neighbours, it was not kept.

7. Repeat
=========

Run C4 replaced this layout: its cone inputs read nearer taps, and its
repair cells may stand in the channel bodies (``runs/c4_eco_layout.rst``).

Run R10 built the ECO again on a clean clone at commit ``20bd298``, after
release 1.2's layout, and its final DEF equals run C3's byte for byte. The
sign-off command's check of this layout is run R10.
