.. ----------------------------------------------------------------------------
.. c4_eco_layout.rst    Run C4: the class 3 ECO layout with cones on near taps
.. ----------------------------------------------------------------------------

======================================================
Run C4: the class 3 ECO layout with cones on near taps
======================================================

1. Run
======

Run C4 is ``make eco`` at commit ``ceaad37`` on release 1.2's routed
database, with eight threads, and the ECO's own checks on its layout. It
follows run C3, whose sign-off (run R10) found 53 pins over the 1 ns slew
limit at ss. Reading those nets in C3's layout showed two causes:

* The cones read each APB port at the net behind its input buffer, at the
  die's south edge, and each register leaf at its own output net. A new
  load made that whole net a changed net, which the ECO routes again beside
  held wires. Such nets ran from the ports up through the channel between
  next-window banks 1 and 2 to the register file, and their new routes went
  round the full channel, 500 um east and back: ``net228`` had 2,119 um of
  wire against a half perimeter of 676 um.
* The repairs' buffers on those nets were placed where the channel
  blockages allowed, so a buffer meant for the middle of the channel went to
  its south mouth, and its nets ran down and up again (``load_slew72`` at y
  83 um between a driver at y 276 um and loads at y 553 um).

Two changes answer them (``eco/class3/place.tcl``, ``common.tcl``,
``repair.tcl``):

* A cone input reads the net of its signal's start buffer tree (buffers
  and pairs of inverters, same polarity) with a placed pin nearest to the
  cell, where the later arrival of that tap leaves at least 1.0 ns of the
  input's setup slack. 74 inputs moved to a nearer net, 36.4 mm nearer in
  all; none was held back for its arrival.
* The cells that a repair places may stand in the bodies of the channels
  between the SRAMs, never in their mouths. Cone cells keep out of both.

Everything else is as in run C3: the same cones, flops and swept gates, held
wires with guards beside the clock trees, start cells locked and dont_touch,
release 1.2's routed-repair settings, and repair and route twice.

2. Steps
========

.. code-block:: text

   place    143 new cells placed, mean 14.6 um from their start places
            changed nets 272, 124 of them start nets
   route 1  272 nets beside 63,940 held nets: 249, 1, 0 violations in three
            calls; 4 held signal nets within 1 um of the last violation
            released and routed too (no clock net)
   repair 1 73 cells placed anew, 335 nets routed again, 0 violations
   repair 2 17 cells placed anew, 347 nets routed again, 0 violations
   finish   268 start fillers gave way, 0 antenna and 0 router violations

3. Changes against release 1.2
==============================

The sign-off command's frozen check and goals (``signoff run
signoff/mci_eco1.toml --only electrical,timing,frozen,goals``) on this
layout, and ``make eco-changes``, give:

.. table:: Changes against their ceilings

   =========================== ======= ======= ================================================
   Figure                      Count   Ceiling Note
   =========================== ======= ======= ================================================
   Start cells moved           0       0       start cells locked
   Start cells resized         0       0       start cells dont_touch
   Cells added                 222     340     141 cone cells, 2 flops, 75 repair buffers and
                                               4 antenna loads; the router's 5 diodes are not
                                               counted
   Cells removed               65      65      gates of the old cones
   Nets rerouted               421     545     347 changed nets, the 70 nets of the removed
                                               gates and 4 neighbours, none of them a clock net
   Fillers given way           268     none    not counted by the frozen check
   =========================== ======= ======= ================================================

Run C3 released no neighbour; here the first route released four signal
nets of release 1.2 near its last violation, which the specification's
ceiling does not count on its own but the check's count holds.

4. Timing through the new cones
===============================

The flow's timing on the kit's maximum rules at ss and minimum at ff
(``reports/eco_final_timing.rpt``) gives these worst paths through new
cells:

.. code-block:: text

   setup ss  cfg_conf_low[0] -> u_stager.mix_weight[1]            clk    +0.417 ns
   setup ss  apb_paddr[9] -> u_registers.apb_pslverr               pclk   +2.081 ns
   max  ss   u_registers.class3_fallback -> cfg_class3_fallback   delay  +7.221 ns
   hold ff   cfg_class3_fallback -> cfg_class3_fallback           clk    +0.272 ns
   hold ff   conf_low[2] -> conf_low[2]                           pclk   +0.296 ns

The sign-off command's timing of the whole layout, in the same partial run,
gave setup +0.085 ns and hold +0.056 ns over both modes and all corners.

5. Slew and load
================

The sign-off command's electrical check in that partial run found 5 pins
over the 1 ns slew limit at ss and none over a load limit:

.. code-block:: text

   eco_class3_034367/Y    1.046 ns   driver, nor2_1
   eco_class3_034373/B    1.046 ns
   eco_class3_034382/A4   1.046 ns
   eco_class3_034352/B    1.020 ns
   eco_class3_034353/B1   1.020 ns

The flow's own report on the maximum rules shows the first net alone, at
1.10 ns. Its nor2_1 drives 142 um of wire to loads 49 um away: the last
route went round held wiring in the register file after the second repair
had timed the net on a shorter route.

6. Attempts that were not kept
==============================

Each was one ``make eco`` on the same start; figures are the flow's own
final report on the maximum rules unless named.

.. table:: Attempts after run C3

   ==== ====================================================== ====================================================
   Try  Change                                                 Result
   ==== ====================================================== ====================================================
   a    Nearest tap, no arrival bound, repair cells kept out   19 pins over slew or load; setup -0.318 ns at
        of the channels                                        ``apb_pslverr``
   b    Tap whose net spans least with the cell                37 pins over slew or load
   c    b, cone cells at the weighted mean of their nets'      22 pins over slew and 3 over load, some on start
        pins, repair cells in the channels                     nets; cone cells crowded the channel's south mouth
   d    Start nets that only gain pins keep their wires and    first route 36 violations, 53 neighbours released
        get a branch from their nearest start pin              to close; the joined layout had 264 router
                                                               violations where branches met the nets' own vias
                                                               and other nets used the space left at the anchors
   e    d with the branch ending on the net's own via pad as   12 anchor pads shut in by held wires; with those
        a pin                                                  nets routed whole, 157 violations in the register
                                                               file
   f    Run C4 with a third repair that routes only the nets   the third route released 27 neighbours and left
        that it changed                                        2 nets over (1.32 ns)
   g    Run C4 with the second repair's slew target at         repair 2 added 32 cells; 3 pins over (1.20 ns),
        0.80 ns                                                on other nets
   h    Run C4 with the repair's slew target at 0.75 ns in     22 pins over slew, worst 3.08 ns on a start net
        both rounds
   i    Run C4 with a last step that sizes up the drivers      no stronger cell fits within 5 rows with a way into
        over their limits where the wider cell fits near its   its pins; placed further off (13.6 um) it made the
        place, and routes their nets                           route release 27 neighbours and left 1.34 ns on
                                                               another net
   ==== ====================================================== ====================================================

Try f's own count of rerouted nets after the second repair (36 nets) also
shows why the repairs route every changed net again: beside held wiring in
the register file, a few nets alone cannot be routed without moving
others.

7. Own checks and views
=======================

.. code-block:: text

   corner clock  sinks    least greatest     mean   skew  limit
   ss     clk    16567    3.669    3.929    3.800  0.259   0.28
   tt     clk    16567    1.990    2.175    2.074  0.185   0.28
   ff     clk    16567    1.303    1.441    1.374  0.138   0.28

The clk skew at ss is 0.259 ns (run C3: 0.278 ns) and the latest sink
arrives at 3.929 ns, before release 1.0's 3.959 ns. ``make eco-handoff``
built the hand-off views of this layout and ended in ``ABSTRACT PASS`` and
``PINS MATCH`` against release 1.0 (run H6 in the runs table). The other own
checks run in ``make signoff`` (run R11).

8. Global-route overflow
========================

The ECO's own global routes, with the held wires counted, left 13, 18 and
95 edges short of their tracks in its three routes; the detailed router
closed every one. A fresh global route of every net of each final layout at
the flow's settings (``make eco-overflow``) leaves 81 edges short on release
1.2's layout and 512 on this one (run C3's: 133). Both reports put the
crowded gcells where release 1.2's own 46 edges lie: the channel between
next-window banks 1 and 2 (x 1,000 to 1,200 um) south and north of the
banks, the north edge at x 800 to 1,200 um, and the west channel. So the
ECO adds no router violation, but by that fresh measure it adds congestion,
more than run C3, since its repair cells now stand in the channel.
