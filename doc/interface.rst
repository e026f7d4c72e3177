.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and transfer rules
.. ----------------------------------------------------------------------------

==========================================
MCI Motion-Compensated Interpolator: Ports
==========================================

1. Ports
========

Every input is captured by a flop at the block edge and every output is
driven by one. A ready input may drive the enable of its edge register in the
same cycle. The table lists the ports by interface.

.. table:: Ports

   ================= ===== ===== ========================================================
   Port              Dir   Bits  Function
   ================= ===== ===== ========================================================
   clk               in    1     core clock, 106 MHz
   rst_n             in    1     core reset, active low, also ARESETn of both links
   m_axi_araddr      out   32    read address, 32-byte aligned
   m_axi_arlen       out   8     burst length minus one, 0 or 1
   m_axi_arvalid     out   1     address valid
   m_axi_arready     in    1     address ready
   m_axi_rdata       in    256   read data, word ``i`` of the beat in bits 32i+31:32i
   m_axi_rresp       in    2     response, not 0 counts as an error
   m_axi_rlast       in    1     last beat of a burst (not used to count beats)
   m_axi_rvalid      in    1     read data valid
   m_axi_rready      out   1     read data ready
   vec_valid         in    1     record valid
   vec_ready         out   1     record ready
   vec_data          in    32    vector record
   vec_sof           in    1     first record of a frame
   m_axis_tdata      out   64    four pixels
   m_axis_tvalid     out   1     beat valid
   m_axis_tready     in    1     beat ready
   m_axis_tlast      out   1     last beat of a block
   m_axis_tuser      out   1     first beat of a frame
   pclk              in    1     APB clock, 40 MHz
   presetn           in    1     APB reset, active low
   apb_psel          in    1     select
   apb_penable       in    1     access phase
   apb_pwrite        in    1     write
   apb_paddr         in    12    byte address, bits 1:0 ignored
   apb_pwdata        in    32    write data
   apb_prdata        out   32    read data
   apb_pready        out   1     transfer complete
   apb_pslverr       out   1     transfer refused
   irq               out   1     DONE and IRQ_ENABLE, level, on pclk
   scan_mode         in    1     test mode, bypasses reset synchronizers
   scan_en           in    1     scan shift enable
   scan_in           in    16    chain inputs
   scan_out          out   16    chain outputs
   ================= ===== ===== ========================================================

2. AXI4 read manager
====================

The manager uses one ID, 32-byte beats (ARSIZE 5), incrementing bursts of one
or two beats, and the AXI4 defaults for every signal it does not drive. It
reads only words inside the two frame buffers as section 3 of the
specification defines them, and no burst crosses a 4 KB boundary. Up to 48
bursts may be outstanding. ``m_axi_rready`` may fall at any time, and a beat
is taken in a cycle with both ``m_axi_rvalid`` and ``m_axi_rready`` high. Each
beat whose ``m_axi_rresp`` is not 0 adds one to AXI_ERRORS and is written as
received. The order of bursts within the groups being filled is free, so a
testbench must check addresses as a set per group, not as a sequence.

3. Vector link
==============

A record is taken in a cycle with ``vec_valid`` and ``vec_ready`` high.
``vec_ready`` is low after reset and after each frame's last record, until
START has reached the core. From then on records are taken and dropped until
one arrives with ``vec_sof`` high. That record is block (0, 0), and it and the
following ``8 * TILES * ROWS - 1`` records make the frame. ``vec_sof`` is not
looked at within a frame. The link takes at most one record every two cycles, and ``vec_ready`` also
falls within a frame when the conditioner's output is full.

4. Output stream
================

A beat is taken in a cycle with ``m_axis_tvalid`` and ``m_axis_tready`` high.
Beats of a frame are in the order of section 1.2 of the specification. With
``m_axis_tready`` held high, records offered at the link's full rate and a
memory latency at which section 4.5 of the specification states the block
rate, the stream gives a block every 18 cycles and the latency of section
4.4. With
``m_axis_tready`` low the beat and its sidebands hold, and the block's
pipeline stops behind it.

5. APB registers
================

The port follows APB3. A transfer completes in its access phase when
``apb_pready`` is high, which is at once except after ``presetn`` (section
5.2 of the specification). A write takes effect at the ``pclk`` edge before
the one that completes it. Addresses are word offsets within a 4 KB space;
an access to an unlisted offset, or a write to a read-only register, is
refused with ``apb_pslverr`` and has no effect, and its read data is 0.

.. table:: Register map

   ======= ============== ====== ==========================================================
   Offset  Name           Access Fields
   ======= ============== ====== ==========================================================
   0x000   CONTROL        W      bit 0 START (write 1), reads 0
   0x004   STATUS         R/W1C  bit 0 BUSY (R), bit 1 DONE (W1C), bit 2 CORE_RESET (R)
   0x008   IRQ_ENABLE     RW     bit 0 enables ``irq`` on DONE
   0x010   PREV_BASE      RW     previous-frame base, bits 31:5, bits 4:0 are 0
   0x014   NEXT_BASE      RW     next-frame base, bits 31:5, bits 4:0 are 0
   0x018   PITCH          RW     line pitch in bytes, bits 15:5, other bits 0
   0x01C   SIZE           RW     bits 4:0 TILES (1 to 30), bits 15:8 ROWS (1 to 135)
   0x020   PHASE          RW     bits 3:0 k (0 to 8)
   0x024   CONFIDENCE     RW     bits 5:0 CONF_LOW, bits 9:8 CONF_SLOPE, bit 12 CLASS3_FALLBACK (release 1.3 on)
   0x030   AXI_ERRORS     R      bits 15:0, error beats of the last completed frame
   0x034   CLASS3_COUNT   R      bits 15:0, class 3 records of the last completed frame
   0x038   LATENCY        R      bits 7:0 least, bits 15:8 greatest block latency of the last completed frame
   ======= ============== ====== ==========================================================

Unused bits read 0, and unused bits written to CONTROL, STATUS and
IRQ_ENABLE are ignored. AXI_ERRORS saturates at 65,535. CLASS3_COUNT needs
no limit, since a frame has at most 32,400 records, and records dropped
before ``vec_sof`` are not counted. LATENCY
counts cycles as section 4.4 of the specification defines them and saturates
at 255. Before the first completed frame the three counters read 0, and
``presetn`` clears them.

CONFIDENCE bit 12, CLASS3_FALLBACK, exists from release 1.3 on. When the
value that a frame's START sampled is 1, every class 3 block of that frame
takes the fallback alone (section 2.5 of the specification). It is written,
refused, sampled and read back with CONF_LOW and CONF_SLOPE, and like them it
has no reset. In release 1.2, bit 12 is one of the bits that must be 0, so a
write with it set is refused, and it reads 0.

5.1 Configuration registers
---------------------------

PREV_BASE, NEXT_BASE, PITCH, SIZE, PHASE and CONFIDENCE have no reset. They
must each be written after power-up before the first START, and they keep
their values through ``presetn``. A write whose value breaks the field rules
above (a nonzero bit that must be 0, or a field outside its range) is refused
with ``apb_pslverr`` and leaves the register unchanged. A write while a START
request is waiting for the core's acknowledge is refused in the same way,
since the core may be sampling the registers. At the rated clocks a write
that completes 2 or 3 ``pclk`` cycles after the START access is refused, one
that completes 4 cycles after it is refused at some phases of the two
clocks, and one that completes 5 or more cycles after it is taken (run A1).
A write while a frame runs is taken and applies from the next START.

5.2 START, BUSY and DONE
------------------------

Writing CONTROL with bit 0 set starts a frame. It is refused with
``apb_pslverr`` while BUSY is 1, while the core is in reset
(STATUS.CORE_RESET), and when PITCH is less than ``128 * TILES``. Writing 0 to
bit 0 has no effect and is not refused.

BUSY reads 1 from the access that started a frame until the APB side has
taken that frame's done request, and reads 0 while the core is in reset.
A core reset abandons a running frame, so BUSY reads 0 after it until the
next START. After ``presetn`` alone it reads the core's synchronized
running state. DONE
is set when the done request is taken, together with the new counter values,
and a START clears it. Writing 1 to STATUS bit 1 clears DONE; where the clear
and a new done request meet in one cycle, DONE is set. ``irq`` is DONE and
IRQ_ENABLE bit 0, from a ``pclk`` register.

6. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one register,
address or resource.

.. table:: Outcomes of meeting requests

   ======================================================= =================================================
   Case                                                    Outcome
   ======================================================= =================================================
   START while BUSY                                        refused, running frame unchanged
   START while the core is in reset                        refused
   Configuration write while START waits for the core      refused, register unchanged
   Configuration write while a frame runs                  taken, used from the next START
   DONE clear and done request in one cycle                DONE set
   START and DONE set                                      START clears DONE, later done sets it
   Fill write and window read, same bank and cycle         both proceed, never on one address
   Burst order within the groups being filled              free
   ``vec_sof`` within a frame                              ignored
   ``rst_n`` during a frame                                frame abandoned, no DONE
   ``presetn`` during a frame                              frame completes, DONE set at its end
   ``presetn`` in the last cycle of a write                the write is done
   ``presetn`` before the core has taken a START's request START dropped, BUSY 0 once ``apb_pready`` is high
   ``rst_n`` or ``presetn`` while the done request crosses DONE set with that frame's counters, or not set
   ======================================================= =================================================
