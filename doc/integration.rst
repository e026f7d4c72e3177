.. ----------------------------------------------------------------------------
.. integration.rst    Hand-off views and rules for chip integration
.. ----------------------------------------------------------------------------

================================================
MCI Motion-Compensated Interpolator: Integration
================================================

1. Design
=========

``mci`` is handed to the chip as one hardened block on sky130hd. It holds
about 72,000 placed cells and fourteen ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros, routes its signals on met1 to met4 and carries its own power grid up
to met5. The chip connects its core clock ``clk`` (106 MHz), its APB clock
``pclk`` (40 MHz), both resets, the AXI4 read port to memory, the vector link
from the motion estimator, the pixel stream to the display back end, the APB
register port and the scan ports. Functions, ports and registers are those
of the specification and of the port description (MCI Motion-Compensated
Interpolator: Ports).

Figures measured on the layout name the run that gave them, from the table
of runs. This edition is for release 1.4. Run R12 is the whole sign-off of
the layout that ``make gds`` builds at commit ``f772ad7``, from a clean
clone, run H7 is ``make handoff-check`` on that same layout, and run L1
records its placement seed and clock leaves. When the layout changes, these
are run again and the tables below renewed. Release 1.2's figures stand in
runs R7, H4 and T3, release 1.3's in runs R11, C4 and H6, release 1.1's in
runs R5, H3 and T2, and release 1.0's in runs R4, H2 and T1.

2. Views
========

``make handoff`` writes the views below into ``build/handoff`` from the final
layout, and ``make handoff-check`` writes them and reads them back. Each
corner's SPEF and Liberty model come from a session of their own, with that
corner's cell libraries and extraction rules (maximum RC at ss, nominal at
tt, minimum at ff, as sign-off takes them), and each func model is written
from the func constraints without their driving cells. The shift models at
ss and ff are written in sessions of their own as well, from the shift
constraints without their driving cells and on the same SPEF as the func
model of their corner.

.. table:: Hand-off views

   ========================== ==============================================================
   File                       Content
   ========================== ==============================================================
   ``mci.gds``                layout, pin shapes drawn in metal as well as on the pin datatype
   ``mci.lef``                abstract with outline, pins, supply pins, used layers blocked
   ``mci_ss.lib``             timing model at ss_100C_1v60, maximum RC, mode func
   ``mci_tt.lib``             timing model at tt_025C_1v80, nominal RC, mode func
   ``mci_ff.lib``             timing model at ff_n40C_1v95, minimum RC, mode func
   ``mci_shift_ss.lib``       timing model at ss_100C_1v60, maximum RC, mode shift
   ``mci_shift_ff.lib``       timing model at ff_n40C_1v95, minimum RC, mode shift
   ``mci.v``                  netlist
   ``mci_ss.spef``            parasitics at maximum RC
   ``mci_tt.spef``            parasitics at nominal RC
   ``mci_ff.spef``            parasitics at minimum RC
   ``mci_func.sdc``           constraints of mode func, port delays tied to a register's clock
   ``mci_shift.sdc``          constraints of mode shift, likewise
   ========================== ==============================================================

``make handoff`` fails unless every pin and supply pin of the abstract
matches the GDS and the DEF by layer and position, each supply pin lies on a
met5 strap end of its own net, the obstructions cover every routing-layer
shape of the GDS and each of the five models has the abstract's pins.
``make handoff-check`` times each model in a wrapper top and the block flat
at the same corner, extraction and mode, and fails where an arc differs by
more than 15 ps. In run H7 the arcs agreed within 9.6 ps at ss, 12.0 ps at
tt and 5.7 ps at ff, and the shift models within 9.6 ps at ss and 5.7 ps at
ff.

A later release must take the place of release 1.0 in a chip top without
change. The last step of ``make handoff``, which ``make handoff-pins`` runs
alone, therefore compares the abstract with ``doc/abstract_pins_1.0.txt``.
That list was written by ``scripts/abstract_pins.py`` from the abstract of
release 1.0 and holds the macro's name, size, origin and GDS cell, and each
pin's name, direction, use and rectangles by layer, supply pins included.
Any difference, or a line of either file that the script cannot read, fails
the target. Obstructions and antenna figures are not compared.

3. Outline and pins
===================

The outline is the frozen one of the specification, section 7.5, a die of
3194.92 x 2005.60 um with the core 10 um inside each edge and the origin at
the lower left corner.

Every signal pin is a single rectangle at the die edge, as the following
table gives from the abstract of run H4, the same in run H7. Positions run along the edge, x on
the north and south edges and y on the west and east edges, and name the
pins' centres.

.. table:: Signal pins by edge and layer (run H4)

   ===================================================== ===== ====== ====== ================== ===============
   Ports                                                 Edge  Layer  Bits   Position (um)      Pin (um)
   ===================================================== ===== ====== ====== ================== ===============
   ``m_axi_*``                                           north met2   303    41.17 to 2343.47   0.14 x 0.485
   ``vec_*``                                             west  met3   35     853.06 to 1150.90  0.8 x 0.3
   ``m_axis_*``                                          east  met3   68     867.34 to 1004.02  0.8 x 0.3
   ``apb_*``, ``irq``                                    south met2   82     41.17 to 1135.97   0.14 x 0.485
   ``clk``                                               south met2   1      1315.37            0.14 x 0.485
   ``pclk``                                              south met2   1      956.57             0.14 x 0.485
   ``rst_n``, ``presetn``                                south met2   2      997.97 to 1009.47  0.14 x 0.485
   ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en`` south met2   34     45.77 to 3153.07   0.14 x 0.485
   ===================================================== ===== ====== ====== ================== ===============

The abstract blocks li1, met1 to met5 and the wells over the whole outline,
so the chip routes nothing across the block and reaches each pin from
outside the edge. Every input pin that drives a gate carries its gate area
for the antenna check and every output its diffusion area. The three inputs
that drive nothing (``apb_paddr[1:0]``, ``m_axi_rlast``) carry none.

Outputs that are constant 0 (``m_axi_arlen[7:1]``, ``m_axi_araddr[4:0]``)
and inputs that are not read (``m_axi_rlast``, ``apb_paddr[1:0]``) have no
timing arc, as the AXI4 rules of section 7.1 explain.

4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply, VDD at 1.8 V, and its ground VSS. Its grid has
met1 rails, met4 straps and horizontal met5 straps that run over the whole
width. The supply pins are the met5 straps' ends at the west and east edges,
as the following table gives from run H4, the same in run H7. The chip's grid must join every
strap end on both edges in met5, since the drop below is computed with each
end fed.

.. table:: Supply pins (run H4)

   ======= ====== ========= ============================ =====================================
   Net     Layer  Straps    Strap centres, y (um)        Pins at each strap end (um)
   ======= ====== ========= ============================ =====================================
   VDD     met5   72        38.08 to 1969.28, 27.2 apart 4.0 x 1.6, with a 1.6 x 1.6 square
   VSS     met5   73        24.48 to 1982.88, 27.2 apart 4.0 x 1.6, with a 1.6 x 1.6 square
   ======= ====== ========= ============================ =====================================

The straps are 1.6 um wide, so VDD and VSS alternate every 13.6 um. The SRAM
rings (``vccd1``, ``vssd1``) join the same nets inside the block.

4.2 IR drop and power
---------------------

Static drop is judged against 3 % of the rail (54 mV), with 3.5 mW added for
each SRAM, as the following table gives. The chip's own grid drop up to the
strap ends comes on top of it.

.. table:: Static IR drop of the block (run R12)

   ============================ ============================= ========================
   Figure                       Value                         Source
   ============================ ============================= ========================
   Sign-off, worst rail         13.6 mV, 0.75 %               R12, sign-off check ir
   Own check, VDD at tt         27.1 mV, 1.50 %               R12, ``make ir-report``
   Own check, VSS at tt         20.5 mV, 1.14 %               R12, ``make ir-report``
   Own check, power taken       208.6 mW cells, 49.0 mW SRAM  R12, ``make ir-report``
   ============================ ============================= ========================

The own check takes every strap end as an ideal source and an activity of
0.1. On the sign-off workload the block takes 224.6 mW at tt, of which
89.3 mW is in the SRAMs and 39.3 mW in the clock network (run R12), an
estimate on the SRAMs' typical view. Release 1.2 took 224.0 mW, release 1.1
245.9 mW, 106.8 mW of it in the SRAMs, and release 1.0 262.0 mW. Power
at ss and ff was not measured.

5. Clocks and timing
====================

5.1 Clocks
----------

The clocks and their uncertainties are those of the specification, section
5.1. ``clk`` and ``pclk`` are asynchronous to each other, and every crossing
lies inside the block. The clocks' insertion from the pin to the registers
is given in the following table, without derates. The mean is what the port
budgets count from, so the chip's registers that talk to the block are to be
clocked that much after the block's clock pin.

.. table:: Clock insertion at the registers in ns, least / mean / greatest (run H7)

   ======= ========= ======================= ======================= =======================
   Clock   Sinks     ss, maximum RC          tt, nominal RC          ff, minimum RC
   ======= ========= ======================= ======================= =======================
   clk     16,552    3.371 / 3.501 / 3.605   1.827 / 1.913 / 1.986   1.206 / 1.270 / 1.321
   pclk    192       1.075 / 1.110 / 1.194   0.597 / 0.619 / 0.673   0.401 / 0.416 / 0.450
   ======= ========= ======================= ======================= =======================

These figures leave out the driving cell that the block's own constraints
put on the clock ports. With it, as the block's checks time the clocks, the
clk insertion at ss is 3.503 to 3.737 ns (run R12, ``make clock-sinks``),
no later than release 1.0's 3.644 to 3.959 ns (run L1). The mean at ss
without the driving cell is 0.12 ns earlier than release 1.2's 3.620 ns, so
a chip top balanced to release 1.2 sees the block's registers clocked that
much earlier, which the early slack of the table in section 5.2 covers.

The sinks are the flops. The 28 SRAM clock pins, each behind its own port
gate, lie within the flops' range (run R12, ``make clock-sinks``). The clk
tree's skew over flops and SRAM pins is 0.234 ns at ss, 0.159 ns at tt and
0.114 ns at ff on each corner's extraction (run R12, ``make clock-sinks``),
within the project's own 0.28 ns target at every corner. The tree's leaves
are copies of the clock gates, leaf buffers placed amid their flops and the
SRAM port gates at their pins, early leaves of one gate merged after the
tree, and the routed leaves levelled by size and delay cells (run T3). A
leaf that legalization took more than 120 um from its flops goes back to
them before the tree (run L1).

5.2 Port budgets
----------------

Every input is taken by a flop at the block edge and every output leaves
one. The budgets below are those of the func constraints, counted from the
mean clock arrival at the block's registers, with 20 fF on each output.

.. table:: Port budgets, mode func

   ================================================ ====== ======================= =======================
   Ports                                            Clock  Inputs, max / min (ns)  Outputs, max / min (ns)
   ================================================ ====== ======================= =======================
   ``m_axi_*``                                      clk    4.7 / 0.0               4.7 / 0.0
   ``vec_*``                                        clk    3.8 / 0.0               3.8 / 0.0
   ``m_axis_*``                                     clk    4.2 / 0.0               4.2 / 0.0
   ``scan_in[14:0]``                                clk    4.7 / 0.0
   ``apb_*``, ``irq``                               pclk   10.0 / 0.0              10.0 / 0.0
   ``scan_in[15]``                                  pclk   10.0 / 0.0
   ``rst_n``, ``presetn``                           none   9.433 ns bound, no hold
   ================================================ ====== ======================= =======================

Through the models, with the chip's registers clocked at the mean insertion,
the budgets leave the least slack below. Late slack is setup at an input and
the latest output, early slack is hold.

.. table:: Least slack on the budgets through the models in ns, late / early (run H7)

   ============================ ================= ================= =================
   Ports                        ss                tt                ff
   ============================ ================= ================= =================
   AXI inputs                   +0.841 / +0.882   +2.597 / +0.420   +3.327 / +0.238
   AXI outputs                  +1.281 / +1.055   +2.783 / +0.535   +3.392 / +0.327
   Vector inputs                +3.071 / +0.934   +4.241 / +0.478   +4.651 / +0.291
   ``vec_ready``                +1.578 / +2.722   +3.356 / +1.349   +4.069 / +0.837
   ``m_axis_tready``            +0.849 / +1.075   +2.874 / +0.498   +3.669 / +0.261
   Stream outputs               +3.077 / +0.663   +3.948 / +0.323   +4.289 / +0.196
   APB inputs                   +6.804 / +0.842   +10.481 / +0.383  +11.944 / +0.226
   APB outputs, ``irq``         +10.956 / +1.023  +12.519 / +0.490  +13.146 / +0.293
   ``scan_in[14:0]``            +1.926 / +0.765   +3.133 / +0.389   +3.603 / +0.254
   ``scan_in[15]``              +12.300 / +1.366  +13.241 / +0.694  +13.624 / +0.425
   ============================ ================= ================= =================

Sign-off counts the same budgets from a reference register's derated clock
arrival and drives the inputs with a ``sky130_fd_sc_hd__buf_4``. Its worst
setup at ss, +0.276 ns, is a reset recovery path, so every port path has
at least that much slack there (run R12).

5.3 Using the models
--------------------

The models' clock-to-output arcs and clock tree paths carry no derate, and
the chip's own derates apply to them, while their setup and hold arcs
already hold the block's. The func constraints' false path to ``scan_out`` is
not in the func models, so the chip must set it again. The func models give
``rst_n`` and ``presetn`` a setup arc that counts the clk insertion, so a
bound on the reset at the chip reads the insertion as extra slack. The
block's own bound of one clk period from the pin to the synchronizers holds
only in flat timing.

For scan shift the chip takes ``mci_shift_ss.lib`` for setup and
``mci_shift_ff.lib`` for hold, with both clocks at 25 MHz. The shift
constraints give every timed port a budget of 10.0 ns late and 0.0 ns early
against clk, or against pclk for chain 15 and the APB port, and hold
``scan_mode``, ``scan_en``, ``rst_n`` and ``presetn`` at 1. The shift
models therefore have no arc on these four ports, and the chip must hold
them at the same values. No shift model is written at tt, where the block
is timed flat if needed.

6. Resets
=========

``rst_n`` resets the core and is also the ARESETn of the AXI4 port and of
the vector and stream links. ``presetn`` resets the APB side. Both are
active low, asserted asynchronously and released inside the block through a
two-flop synchronizer of their own clock, so the chip needs no synchronizer
of its own. The rules of the specification, section 5.2, are:

- Each reset is held for at least 100 ns (four ``pclk`` cycles) with both
  clocks running, so that the other domain sees it through its
  synchronizer. The specification sets no order between the two.
- The configuration registers have no reset. They are written after
  ``presetn`` is released and before the first START, and they keep their
  values through ``presetn``.
- ``rst_n`` alone abandons the frame in progress, forgets outstanding
  bursts, holds ``m_axi_arvalid``, ``m_axi_rready``, ``vec_ready`` and
  ``m_axis_tvalid`` low and sets no DONE. The interconnect, the estimator
  and the display back end take it as the reset of these links.
- ``presetn`` alone does not stop a running frame, and ``apb_pready`` stays
  low for 4 ``pclk`` cycles after its release reaches the APB logic.
- Functional operation after scan shift must start with a core reset
  (``rst_n`` held low with ``clk`` running, as above). Shift leaves the SRAM
  ports in any state, and the clock edges that the SRAM port gates pass
  during the reset close them (specification, section 5.5).
- ``rst_n`` must fall no later than the cycle in which ``scan_en`` falls,
  and stay low until ``scan_mode`` has fallen. A clock edge with
  ``scan_en`` low and the core out of reset runs the core on its shifted
  state. In the simulation of the final netlist such an edge accessed one
  port of an SRAM while the other was held open (``make scan-reset``). The
  block has no capture mode. A capture cycle of an ATPG pattern set would
  run the core in the same way, so it would need the SRAM selects held
  inactive, which the RTL does not do.
- After shift, DONE, IRQ_ENABLE, ``irq`` and the counters keep shifted
  values until ``presetn``, and the configuration registers until they are
  written.

In shift both resets are held inactive (high) by the tester, and
``scan_mode`` bypasses the synchronizers.

7. Interfaces
=============

7.1 AXI4 read port
------------------

The block is an AXI4 read manager on ``clk``. The chip's interconnect and
memory must accept the traffic in the following table, taken from the port
description, section 2, and the specification, sections 4.2 and 4.5.

.. table:: AXI4 read traffic

   =================================== =============================================================
   Property                            Value
   =================================== =============================================================
   Data width, size                    256 bits, ARSIZE 5 (32-byte beats), addresses 32-byte aligned
   Bursts                              INCR, 1 or 2 beats (ARLEN 0 or 1)
   IDs                                 one, with no ARID port, so data returns in order
   Outstanding bursts                  at most 48
   4 KB boundary                       never crossed, a 2-beat burst that would cross is split
   Address range                       words inside the two frame buffers only
   ``m_axi_rready``                    may fall at any time
   Errors                              RRESP not 0 counted in AXI_ERRORS, data used as received
   ``m_axi_rlast``                     not used, since beats are counted
   Read rate needed                    128 beats of 32 bytes per tile of 144 cycles, over a tile row
   Full block rate held at             the memory latencies of the specification, section 4.5,
                                       counted from the address handshake to the first data
                                       handshake of the burst, where 1 is the next ``clk`` edge
   =================================== =============================================================

The 128 beats per 144 cycles are 3.0 GB/s at 106 MHz. The memory latency
at which the block rate holds depends on the picture's width and height,
since each burst holds one of the 48 places for its whole latency.

7.2 Vector link
---------------

The motion estimator sends one 32-bit record a block in raster order, in
the format of the specification, section 2.1, on a valid/ready link in
``clk``. The link takes at most one record every two cycles. ``vec_ready``
is low after reset and after each frame's last record until START reaches
the core, and records are then dropped until one arrives with ``vec_sof``
high, which is block (0, 0). Within a frame ``vec_sof`` is ignored, and
``vec_ready`` also falls while the conditioner's output is full.

7.3 Output stream and latency
-----------------------------

The block is an AXI4-Stream manager of 64-bit beats, four 4:2:2 pixels a
beat in the order of the specification, section 1.2. ``m_axis_tlast`` marks
the last of a block's 16 beats and ``m_axis_tuser`` the first beat of a
frame. With ``m_axis_tready`` held high and a memory latency at which the
block rate holds (section 7.1), a block leaves every 18 cycles, 376.9 Mpix/s
against the 297 Mpix/s of 1080p at 120 Hz. With ``m_axis_tready`` low the
beat holds and the pipeline stops behind it.

The latency from a block's first read address latched by the banks to its
first beat valid on ``m_axis_tdata`` is exactly 29 cycles for every block,
phase and vector (specification, section 4.4), and the chip's line-delay
matching depends on it. It read 29 to 29 in every frame on the RTL and the
final netlist (run R12, ``make netlist-bench``).

7.4 APB port
------------

The register port is APB3 on ``pclk`` with a 12-bit byte address, and
``irq`` is a level on ``pclk``. The register map is in the port description,
section 5. From release 1.3 on, CONFIDENCE bit 12 (CLASS3_FALLBACK) makes
every class 3 block of the frames that follow take the fallback alone. It
is written, refused and sampled at START as CONF_LOW is, and like the rest
of CONFIDENCE it has no reset, so software must write it before the first
START. In release 1.2 a write with bit 12 set is refused.

8. Test mode
============

Every flop is a scan flop on one of 16 chains, which run from ``scan_in[n]``
to ``scan_out[n]`` as the following table gives for the layout of run R12.

.. table:: Scan chains (run R12, build/flow/reports/scan_chains.txt)

   ========== ======= ==================================
   Chains     Clock   Flops
   ========== ======= ==================================
   0 to 14    clk     1,100 to 1,108 each, 16,552 in all
   15         pclk    192
   ========== ======= ==================================

In shift ``scan_mode`` and ``scan_en`` are both 1 (specification, section
5.4). ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` loads
every flop from its chain and opens the clock gates, the SRAM port gates
among them. Both clocks run at 25 MHz (40 ns) and both resets are held high.
A core reset must follow shift before functional operation, and the APB
registers hold shifted values until ``presetn`` and the configuration writes
(section 6). In
func both ports are held at 0, ``scan_in`` is timed with the AXI port's
budget so that each chain's first flop keeps its checks, and ``scan_out`` is
a false path. A pattern shifts through each
chain of the final netlist at its length (run R12, ``make scan-shift``).

9. Releases
===========

Release 1.4 is a new layout in the frozen outline, with the pins and supply
pins of release 1.0 (run H7, ``PINS MATCH``), so a chip top placed against
an earlier release takes it unchanged. Its RTL holds CLASS3_FALLBACK, which
release 1.3 added by a functional ECO on release 1.2's layout, and the fetch
change of the specification, sections 4.2 and 4.3. Every mask of the block
is new. Release 1.3 was not signed off, since 5 pins of its own nets stayed
over the slew limit at ss (run R11). The table compares the three releases.

.. table:: Releases 1.2 to 1.4

   ================================ ================= ================= =================
   Figure                           Release 1.2       Release 1.3       Release 1.4
   ================================ ================= ================= =================
   Setup WNS, worst                 +0.104 ns         +0.085 ns         +0.276 ns
   Hold WNS, worst                  +0.055 ns         +0.056 ns         +0.110 ns
   clk skew at ss                   0.246 ns          0.259 ns          0.234 ns
   clk insertion at ss              3.668 to 3.914    3.669 to 3.929    3.503 to 3.737
   Longest interval between block   19 cycles         19 cycles         18 cycles
   starts, latency 75
   Power at tt                      224.0 mW          224.1 mW          224.6 mW
   Sign-off                         SIGNOFF PASS      SIGNOFF OPEN      SIGNOFF PASS
   Runs                             R7, H4            R11, C4, H6       R12, H7
   ================================ ================= ================= =================

Releases 1.2 and 1.3 keep the 18-cycle block rate only away from tile-row
starts, as the testbench of release 1.4 shows on their RTL (run B2).

10. Not checked
===============

- No ATPG was run and there is no fault coverage figure. The chains were
  only shifted.
- The SRAM views are typical only. Paths inside the block through the SRAMs
  are timed at ss and ff on that view with a 10 % derate, so the block's own
  slack at those corners is an estimate. No boundary arc of the models
  passes through an SRAM (run H7).
- The abstract was read back by the layout tool and its models timed in a
  wrapper, but no chip top was placed, routed, extracted or checked for DRC
  and LVS against it.
- Capture (``scan_mode`` at 1 with ``scan_en`` at 0) is not constrained as
  a mode of its own and has no model. Shift has models at ss and ff only.
- Power and IR drop were measured at tt only, and neither dynamic drop nor
  electromigration at the strap ends was checked.
