.. ----------------------------------------------------------------------------
.. specification.rst    Interpolator specification and implementation plan
.. ----------------------------------------------------------------------------

==========================================================
MCI Motion-Compensated Picture Interpolator: Specification
==========================================================

1. Design
=========

The interpolator ``mci`` produces the in-between picture of a 1080p 120 Hz
frame-rate converter. It reads the previous and the next frame from memory
over an AXI4 read port, takes one motion vector for each 8x8 block from the
motion estimator, and streams the interpolated picture as 4:2:2 pixels to the
display back end. It is one flat block on sky130hd with a core clock of
106 MHz and an APB register port on its own 40 MHz clock.

For each output pixel the block scales its block's vector by the frame phase,
fetches the previous and the next frame at the resulting eighth-pixel
positions by bilinear interpolation, and blends the two by the phase. Covered
blocks take the previous frame only and uncovered blocks the next frame only.
The motion-compensated value is mixed by the block's confidence with a
fallback, a cascaded median of the two fetched samples, their mean and the
zero-vector average.

1.1 Picture format
------------------

A pixel is 16 bits: luma Y in bits 7:0 and one chroma sample C in bits 15:8.
Even columns carry Cb and odd columns Cr. A 32-bit memory word holds one
pixel pair, the even pixel in bits 15:0 and the odd pixel in bits 31:16, so
the bytes are Y0, Cb, Y1, Cr from the lowest address. A frame buffer holds
lines of ``W`` pixels at a line pitch of ``PITCH`` bytes from a base address.
The word of line ``y`` and word column ``w`` (pixels ``2w`` and ``2w+1``)
lies at ``BASE + y * PITCH + 4 * w``.

The picture is ``W = 64 * TILES`` pixels wide and ``H = 8 * ROWS`` lines high,
with 1 <= TILES <= 30 and 1 <= ROWS <= 135, so 1920 x 1080 is the largest
picture. The picture is worked in tiles of 64 x 8 pixels (eight 8x8 blocks
side by side), tile rows top to bottom and tiles left to right, so blocks are
processed in raster order, which is the order in which vectors arrive.

1.2 Output order
----------------

Every block gives 16 output beats of four pixels. Beat ``2r + h`` of a block
holds row ``r`` (0 to 7) and columns ``4h`` to ``4h+3`` of the block, pixel
``4h + j`` in bits ``16j+15:16j`` of ``m_axis_tdata``. Blocks follow in raster
order. ``m_axis_tlast`` marks the last beat of every block and
``m_axis_tuser`` the first beat of a frame.

2. Function
===========

All arithmetic in this section is exact on integers. ``>>`` is an arithmetic
shift (floor division by a power of two), ``clamp(a, lo, hi)`` is
``min(max(a, lo), hi)``, and ``med3(a, b, c)`` is
``max(min(a, b), min(max(a, b), c))``. Pixel operations apply to Y and C
separately, each as an unsigned 8-bit value.

2.1 Vector records
------------------

The estimator sends one 32-bit record per block in raster order.

.. table:: Vector record fields

   ======= ============ =====================================================
   Bits    Field        Meaning
   ======= ============ =====================================================
   11:0    vx           horizontal vector, quarter pixels, signed, right > 0
   23:12   vy           vertical vector, quarter pixels, signed, down > 0
   29:24   confidence   0 (none) to 63 (full)
   31:30   class        0 normal, 1 covered, 2 uncovered, 3 failed search
   ======= ============ =====================================================

A vector ``v`` describes motion from the previous to the next frame: a point
at ``p`` in the previous frame is at ``p + v / 4`` pixels in the next frame.
The estimator marks a block whose vector search failed (a scene cut, a flash,
a wipe) with class 3. Such a block is counted in CLASS3_COUNT and is blended
as a normal block. From release 1.3 on, it takes the fallback alone while
the frame's CLASS3_FALLBACK bit is set (section 2.5). Release 1.2 has no such
bit and treats class 3 as normal.

2.2 Vector conditioning
-----------------------

The block rows have ``C = 8 * TILES`` blocks. Each block's vector is replaced
by a cascaded 3x3 median of the received vectors, for vx and vy separately:

``m(r, c) = med3(row(r-1, c), row(r, c), row(r+1, c))`` with
``row(i, c) = med3(v(i, c-1), v(i, c), v(i, c+1))``.

Indices outside the picture are clamped to it (``v(-1, c) = v(0, c)``,
``v(r, C) = v(r, C-1)`` and so on), so a picture one block high or one tile
wide is conditioned like any other. Confidence and class are the block's own.

2.3 Offsets
-----------

The frame phase ``k`` (PHASE register, 0 to 8) places the output picture at
``k / 8`` of the way from the previous to the next frame. With ``v`` the
conditioned vector of the block in quarter pixels, the offsets toward the
previous and the next frame in eighth pixels are, for x and y alike:

``dp = -((k * v + 2) >> 2)``

``dn = dp + 2 * v``

So ``k * v / 4`` is rounded to the nearest integer, halves upward, before it
is negated. Both values fit 14-bit signed arithmetic (v = -2048 at k = 8 gives
dp = 4096). Each offset is then clamped to what the window holds:

.. table:: Offset clamps in eighth pixels

   ========= ====== ====== =========================================
   Axis      Low    High   Reason
   ========= ====== ====== =========================================
   x         -120   119    window columns 16 pixels beyond the tile
   y         -32    31     window lines 4 beyond the tile
   ========= ====== ====== =========================================

The clamped offset ``d`` splits into an integer part ``di = d >> 3`` and a
fraction ``f = d & 7``.

2.4 Bilinear sample
-------------------

For output pixel ``(x, y)`` and one frame with clamped offset ``(dx, dy)``, let
``sx = x + dxi`` and ``sy = y + dyi``. Coordinates beyond the picture edge
take the edge pixel:

* luma columns ``l0 = clamp(sx, 0, W-1)`` and ``l1 = clamp(sx+1, 0, W-1)``;
* the chroma parity ``p = x & 1`` and ``o = dxi & 1``; chroma columns
  ``c0 = clamp(sx - o, p, W-2+p)`` and ``c1 = clamp(sx - o + 2, p, W-2+p)``,
  which always carry the chroma kind of the output pixel, with weight
  ``wc = fx + 8 * o`` in sixteenths;
* lines ``t0 = clamp(sy, 0, H-1)`` and ``t1 = clamp(sy+1, 0, H-1)``.

With ``Y(col, line)`` and ``C(col, line)`` the frame's samples:

``hy(t) = (8 - fx) * Y(l0, t) + fx * Y(l1, t)``

``Ys = ((8 - fy) * hy(t0) + fy * hy(t1) + 32) >> 6``

``hc(t) = (16 - wc) * C(c0, t) + wc * C(c1, t)``

``Cs = ((8 - fy) * hc(t0) + fy * hc(t1) + 64) >> 7``

The sample from the previous frame with ``dp`` is ``P`` and from the next
frame with ``dn`` is ``N``. A zero offset returns the pixel itself.

2.5 Blend, fallback and mix
---------------------------

For each component:

* zero-vector average ``Z = (prev(x, y) + next(x, y) + 1) >> 1``;
* phase mean ``M = ((8 - k) * P + k * N + 4) >> 3``;
* motion-compensated value ``MC`` is ``P`` for class 1, ``N`` for class 2, and
  ``M`` for classes 0 and 3;
* fallback ``F = med3(med3(P, N, Z), M, Z)``;
* mix weight ``w = min(16, max(0, confidence - CONF_LOW) << CONF_SLOPE)``,
  except that ``w = 0`` for a class 3 block while CLASS3_FALLBACK is set;
* output ``(w * MC + (16 - w) * F + 8) >> 4``.

With ``w = 0`` the output is ``(16 * F + 8) >> 4 = F`` exactly. CONF_LOW,
CONF_SLOPE and CLASS3_FALLBACK are the values that the frame's START
sampled. CLASS3_FALLBACK exists from release 1.3 on. With the bit at 0, and
in release 1.2, the weight of a class 3 block follows its confidence as for
any other block, so release 1.3 with the bit at 0 gives every output of
release 1.2 bit for bit.

A still picture (all vectors zero) is reproduced exactly at every phase.

3. Frame windows and rebanking
==============================

3.1 Window ring
---------------

Each frame has a window of 96 word columns (192 pixels) by 16 lines, 1,536
words, the capacity of the three 512x32 banks of the earlier release. The
window is held in six 256x32 banks (sky130_sram_1kbyte_1rw1r_32x256_8).
Window column ``c`` (0 to 95) of window line ``l`` (0 to 15) lies in bank
``c mod 6`` at address ``16 * l + c div 6``.

The window is a ring in columns. The ring is split into six groups of 16
columns, group ``g`` holding columns ``16g`` to ``16g+15``. For tile row ``R``
(picture lines ``y0 = 8R`` to ``y0 + 7``), picture word column ``w`` lies in
window column ``(B + 8 + w) mod 96`` and picture line ``y`` in window line
``y - y0 + 4``. ``B`` is 0 for tile row 0 and grows by ``W/2 + 16`` modulo 96
for each later tile row.

The tile with left edge ``x0`` uses the words ``x0/2 - 8`` to ``x0/2 + 39``
(pixels ``x0 - 16`` to ``x0 + 79``) of lines ``y0 - 4`` to ``y0 + 11``: three
groups. The first tile of a tile row needs three new groups, and every later
tile two, since its first group is the previous tile's last. A tile row thus
takes ``2 * TILES + 1`` groups, numbered in a running sequence over the frame
(sequence ``s`` in ring group ``s mod 6``). Words and lines outside the
picture are never fetched and never reach arithmetic.

3.2 Footprints
--------------

A block at ``(bx, by)`` with clamped offsets ``(dx, dy)`` for one frame reads
two footprints of that frame.

The shifted footprint is 9 lines of 6 words (12 pixels). Its first pixel
column is

``fs = clamp((bx + dxi - 1) & ~1, 0, W - 12)``

and its line ``i`` (0 to 8) is picture line ``clamp(by + dyi + i, 0, H - 1)``,
so output row ``r`` of the block takes its lines ``t0`` and ``t1`` from
footprint lines ``r`` and ``r + 1``, and its columns ``l0, l1, c0, c1`` lie in
``fs`` to ``fs + 11``. Near the top and bottom edges several footprint lines
read the same picture line. No line outside the picture is ever read.

The co-located footprint is 8 lines (``by`` to ``by+7``) of 4 words (pixels
``bx`` to ``bx+7``) and is always inside the picture.

3.3 Why no footprint can conflict
---------------------------------

Any six consecutive window columns, including across the ring's wrap since 96
is a multiple of 6, lie in six different banks. A footprint line is at most
six consecutive words, so it is read in one cycle with one access per bank.
The same holds for the four words of a co-located line. Reads use each bank's
read-only port and fills its read-write port, and a fill only ever writes a
group that no remaining read can touch (section 4.2), so the two ports never
meet on one address.

3.4 Bank mapping, earlier and new
---------------------------------

The table below compares the frozen mapping with the new one for one frame.

.. table:: Window bank mapping

   ================== ================================ ================================
   Item               Earlier release                  This release
   ================== ================================ ================================
   Banks per window   three 512x32                     six 256x32
   Capacity           1,536 words                      1,536 words
   Bank of column c   not used here                    c mod 6
   Address            not used here                    16 l + c div 6
   ================== ================================ ================================

4. Data flow and schedule
=========================

4.1 Units
---------

The block contains the units below, each in a module of its own.

.. table:: Units

   ====================== ========================== =========================================================
   Unit                   Module                     Function
   ====================== ========================== =========================================================
   Tile fetcher           mci_tile_fetcher           AXI4 read manager, fills both windows group by group
   Frame windows          mci_window (2)             six banks each, the ring of section 3
   Vector conditioner     mci_vector_conditioner     record input, two block rows in two banks, 3x3 median
   Block stager           mci_block_stager           offsets, read schedule, staging, row select, alignment
   Pixel lanes            mci_pixel_lane (4)         bilinear samples, blend, fallback, mix
   Output packer          mci_output_packer          latency hold, credit FIFO, AXI4-Stream manager
   Registers              mci_registers              APB registers, start and done handshakes with clk
   ====================== ========================== =========================================================

Wrappers hold every cell that is not inferred: ``mci_sram_256x32`` (the
macro, with registers on all its inputs), ``mci_clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``mci_sync`` (two-flop synchronizer) and
``mci_reset_sync``. ``mci_pkg`` holds the parameters.

4.2 Fetch
---------

The fetcher claims ring groups in sequence order, one at a time, as soon as
the ring group is free, and fills each claimed group for both frames. For
each line of the group's tile row that lies inside the picture (``y0 - 4`` to
``y0 + 11`` clamped to 0 to ``H - 1``) and each frame, it issues one burst for
the group's words that lie inside the picture: two beats, or one beat for the
first group of a row's first tile and the last group of a row's last tile.
A two-beat burst that would cross a 4 KB boundary is split into two one-beat
bursts. The bursts of a group go line by line, each line's previous-frame
burst before its next-frame burst, because a window takes at most half a
beat a cycle and the two windows must fill side by side. This order is the
design's own and is not promised at the port, where the order of bursts
within the groups being filled is free (port description, section 2). At
most 48 bursts are outstanding. Bursts use one ID, so data returns in order.

A group is released in the cycle in which the last read that can touch it
is requested, two cycles before the banks latch that read. A fill of the
freed group needs at least an address beat, a data beat and three register
stages before its first write reaches a bank, so the read always comes
first. The first group of a tile is released by the shifted line S8 of the
tile's fourth block (block 3) and its second group by S8 of the tile's last
block. The third group of a row's last tile also holds that block's last
co-located line, so C7 releases it. The third group of any other tile is the
next tile's first. A release is claimed in its own cycle, and the claimed
group's first burst is allocated in that cycle too.

A burst holds one of the 48 places from its allocation to its last beat. Its
address handshake comes at the earliest one cycle after the allocation. The
place is free for a new allocation in the cycle after the last beat, when
the memory has already counted the burst out.

A beat of eight words is written into the banks four words a cycle. An error
response (``m_axi_rresp`` not 0) is counted in AXI_ERRORS and the beat is
written as received.

4.3 Read schedule
-----------------

A block takes 18 cycles. In them all six banks of both windows are read once
a cycle in the order S0, S1, C0, S2, C1, S3, C2, S4, C3, S5, C4, S6, C5, S7,
C6, S8, C7 (S a shifted line, C a co-located line), then one idle cycle. A
block's reads start only when its vector is present and the groups that its
footprints can reach are filled, counted in sequence order. The footprints
of a block whose first pixel column is ``bx`` lie within columns ``bx - 16``
to ``bx + 23`` (section 3.2), so blocks 0 to 3 of a tile wait for its second
group and blocks 4 to 7 for its third. The frame's first block waits for six
groups, or for all the frame's groups where it has fewer. A block whose
groups are not filled idles the schedule, which makes a bubble, not a
stall.

Read data leaves a macro after the falling edge and is written straight into
the staging line of its bank and line, with no steering logic on that path.
A read that has been requested always lands in staging. The two cycles
from its request to the bank latch and the landing run on the free clock,
so output credit never holds a read between its request and its latch.
Staging holds one block.
Output row ``r`` uses shifted lines ``r`` and ``r + 1`` and co-located
line ``r``, all present in staging by the cycle in which its first beat is
row-selected.

The pipeline behind the schedule advances on output credit, as one, through
clock gates. With the stream ready, a block leaves every 18 cycles.

4.4 Latency
-----------

The latency counts from the cycle in which a block's first read address is
latched by the banks (cycle 0) to the cycle in which its first beat is valid
at ``m_axis_tdata``, with no contention. It is exactly 29 cycles for every
block, phase and vector, because the chip's line-delay matching depends on
it. The table below gives the stages.

.. table:: Latency by stage

   ============================================== ========
   Step                                           Cycles
   ============================================== ========
   S0, S1 and C0 written into staging             3
   Row select per bank, registered                1
   Alignment of the 12-pixel lines, tap indices   1
   Bilinear taps and interpolation                3
   Phase mean and zero-vector average             1
   Fallback medians                               2
   Confidence mix                                 2
   Latency hold                                   14
   Packer FIFO and output register                2
   Total                                          29
   ============================================== ========

4.5 Throughput
--------------

At 18 cycles a block the pixel rate is 64 x 106 / 18 = 376.9 Mpix/s, against
297 Mpix/s for 1080p at 120 Hz with blanking. A row of ``T`` tiles needs
``128 * T`` beats in ``144 * T`` cycles of the bus. The memory latency ``L`` is
counted in cycles from the address handshake to the first data handshake of
the burst. A latency of 1 puts the first data handshake at the ``clk`` edge
right after the address handshake. A burst holds its place for ``L + 2``
cycles with one beat and ``L + 3`` with two. By the count below a row of 30
tiles keeps its rate up to ``L = 103``, or 101 with every line split at 4 KB.
These latencies are not run.

The block rate holds at memory latencies from 1 to 75 cycles in every
picture of five tiles or more and in every picture of at most three tile
rows, and from 1 to 52 cycles in every picture. Taller pictures of one to
four tiles can fall behind above ``L = 52`` (runs B2 and B3).

Row starts need the most lead. The third group of a row's first tile is
claimed when the previous row's second-to-last tile releases its second
group, and its first reader is block 4 of the row, a tile and four blocks
(216 cycles) later, against ``L + 70`` cycles for its fill. In a picture one
tile wide a row's second group is claimed at S8 of block 7 two rows before,
147 cycles ahead of its first reader, so such a picture four tile rows high
without 4 KB splits holds the rate up to ``L = 76`` and slips from 77 (run
B2). The frame's first block waits for six groups, two tile rows of a
picture one tile wide and the first tile row and one group of a picture two
tiles wide.

One-beat bursts take a place each, so they bind in narrow pictures. With
``n1`` one-beat and ``n2`` two-beat bursts on each line of each frame, a
16-line tile row of ``T`` tiles needs

``32 * (n1 * (L + 2) + n2 * (L + 3)) / 48``

cycles of fetch against ``144 * T`` cycles of blocks, and the ratio of the
two is the share of the places that the row needs. A row has ``n1 = 2``
and ``n2 = 2T - 1``, and a 4 KB split on every line turns one two-beat burst
into two one-beat bursts. A row of one tile split on every line has
``n1 = 4`` and ``n2 = 0``, and its ``128 * (L + 2) / 48`` cycles stay within
144 only up to ``L = 52``, the bound that holds for every picture.

A share of the places over 100% makes a tall picture fall behind, but a
share under 100% does not ensure the block rate. Of pictures 16 tile rows
high at ``L = 75``, these fall behind (run B2): one tile, aligned or split,
two and three tiles with every line split in any group, and four tiles with
every line split in the second group of the row's first or last tile. The
table below gives the share that a 16-line tile row needs at ``L = 75``.

.. table:: Places needed by a 16-line tile row at L = 75

   ====== ============= ===================
   Tiles  Aligned       Split on every line
   ====== ============= ===================
   1      107%          143%
   2      90%           107%
   3      84%           96%
   4      81%           90%
   5      79%           86%
   30     73%           75%
   ====== ============= ===================

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are asynchronous to each other. The table gives them by mode.

.. table:: Clocks

   ======= ======== =================== ========= ===================
   Clock   Port     func                shift     Uncertainty
   ======= ======== =================== ========= ===================
   Core    clk      9.433 ns (106 MHz)  40 ns     hold 0.05, setup 0.30 ns
   APB     pclk     25 ns (40 MHz)      40 ns     hold 0.05, setup 0.75 ns
   ======= ======== =================== ========= ===================

5.2 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through ``mci_reset_sync`` (two flops),
which ``scan_mode`` bypasses. ``rst_n`` is also the ARESETn of the AXI4 port
and the reset of the vector and stream links, which the neighbours share.

``rst_n`` alone abandons the frame in progress. ``m_axi_arvalid``,
``m_axi_rready``, ``vec_ready`` and ``m_axis_tvalid`` are low while the core is
in reset, and bursts outstanding at the reset are forgotten. The APB side
sees the core reset as a synchronized level: STATUS.CORE_RESET reads 1,
BUSY reads 0 and START is refused with ``apb_pslverr`` for as long as it
lasts. The abandoned frame sets no DONE. After the reset the core acts on a
start request only once it has seen the request low, and waits for START.

Each reset must be held for at least 100 ns (four ``pclk`` cycles), so that
the other domain is sure to see it through its synchronizer.

``presetn`` alone resets the APB registers but not the configuration
registers, which have no reset, and it does not stop a running frame. The
core finishes the frame, and DONE is set at its end as usual. ``apb_pready``
is low while ``presetn`` is asserted and for 4 ``pclk`` cycles after the
released reset reaches the APB logic, so that BUSY then reads the core's
synchronized state.

5.3 Start and done handshakes
-----------------------------

START raises a request level from ``pclk``. The core, once idle and having
seen the request low since its reset, samples the configuration registers,
starts the frame and raises its acknowledge; the request then falls and the
acknowledge follows. The configuration registers are held stable from START
until the acknowledge has been seen. At the frame's end, once its last beat
has been taken, the core holds its counters and raises a done request; the
APB side captures the counters, sets DONE and acknowledges, and both levels
fall in turn. Every level crosses through ``mci_sync``.

5.4 Modes
---------

The block has two modes.

.. table:: Modes

   ======= =========== ========= =======================================
   Mode    scan_mode   scan_en   Notes
   ======= =========== ========= =======================================
   func    0           0         normal operation
   shift   1           1         scan shift at 25 MHz, resets held inactive
   ======= =========== ========= =======================================

Every flop is a scan flop on one of 16 chains (15 on ``clk``, 1 on ``pclk``).
Clock gates take ``scan_en`` on their test enable.

Functional operation after scan shift must start with a core reset, and
``rst_n`` must be asserted no later than the clock cycle in which ``scan_en``
falls. In shift the SRAM port gates are open and the macros sample shifted
selects, so a port can be left open when shift ends, and only the edges that
the gates pass during the reset close it (section 5.5). An edge with
``scan_en`` low outside the reset runs the core on its shifted state, which
can access one port of a macro while the other is held open. The block has
no capture mode.

On the APB side, DONE, IRQ_ENABLE, ``irq`` and the counters keep shifted
values until ``presetn``, and the configuration registers until they are
written.

5.5 SRAM port clocks
--------------------

Each port of each macro has its own clock gate in ``mci_sram_256x32``, with
``scan_en`` on its test enable. The macro loads the inverse of its select
into a chip-select flop on the port clock's rising edge, and the port's word
line is on while that flop is set and the clock is low. A port therefore
closes only on a rising edge that samples its select high, and a port whose
clock stops low after an access stays open. A write by the other port into
the row that it holds then fights the held cell.

The gate's enable is the port's select register (the flop that drives
``csb0`` or ``csb1``, inverted), or that register's copy from the cycle
before, or the synchronized core reset. The gate passes every edge at which
the macro samples an active select, one more edge after each access, which
closes the port, and every edge while the core is in reset, which closes the
ports after power-up, scan shift and a reset in mid-traffic. The copy
register is cleared by the core reset. The write at the falling edge and the
read at the falling edge are unchanged. A gated read port holds ``dout1``
between reads, and ``dout1`` is used only in the cycle after a selected read
(the staging capture and the conditioner's second stage).

The rule that the gates must keep is given in the table below. It holds for
every macro, and the bench checks it in every run (section 8).

.. table:: Macro port rule

   ==== ==================================================================
   Rule Condition
   ==== ==================================================================
   1    A port that its last rising edge left open, or whose state is
        unknown since power-up, gets its next rising edge within 1.5 clock
        periods.
   2    When a port is accessed (at the falling edge after a rising edge
        that sampled its select low), the other port is closed or had a
        rising edge together with that access.
   ==== ==================================================================

6. Implementation
=================

6.1 Unit interfaces
-------------------

The top level ``rtl/mci.sv`` fixes every unit's ports. The timing between
units follows from the latency table. Cycle numbers below count from cycle 0
of section 4.4.

* The stager drives the read request of a bank two cycles ahead of cycle 0.
  The wrapper registers it in cycle -1 and the macro latches it at the start
  of cycle 0. ``block_read_start`` is high in cycle 0 of every block.
* Staging lines load at the end of the cycle in which their data leaves the
  macro. Row select registers load at the end of cycle 3 for beat 0 and
  alignment registers at the end of cycle 4, so the stager's outputs to the
  lanes (lines, co-located pixels, tap indices, block fields and beat tags)
  are valid in cycle 5 for beat 0 and in cycle ``5 + b`` for beat ``b``.
* Each lane has 8 pipeline stages; its pixel is valid in cycle 13 for beat 0.
* The packer delays the beat tags by 8 to meet the lane outputs, holds beats
  for 14 stages, writes them into its FIFO and then its output register
  (cycle 29 for beat 0).
* ``advance`` from the packer is a register. In a cycle with ``advance`` low,
  every pipeline register from the schedule to the end of the hold keeps its
  value. Reads already issued still land in staging. With
  ``m_axis_tready`` held high, ``advance`` stays high.

The stager's lane outputs are:

* ``prev_top_line``, ``prev_bottom_line``, ``next_top_line``,
  ``next_bottom_line``: the 12-pixel shifted-footprint lines ``r`` and
  ``r + 1`` of each frame for the beat's row, pixel ``i`` (column ``fs + i``)
  in bits ``16i+15:16i``;
* ``prev_colocated``, ``next_colocated``: the co-located pixel of each lane
  (lane ``j`` in bits ``16j+15:16j``);
* ``prev_taps``, ``next_taps``: for lane ``j``, in bits ``16j+15:16j``, the
  indices ``l0 - fs``, ``l1 - fs``, ``c0 - fs`` and ``c1 - fs`` from the low
  nibble up;
* ``prev_fx``, ``prev_fy``, ``prev_chroma_weight`` and the same for next: the
  fractions and ``wc``;
* ``beat_phase`` (k), ``beat_class`` and ``beat_mix_weight`` (w, 0 to 16);
* ``beat_valid``, ``beat_block_last``, ``beat_frame_first``,
  ``beat_frame_last``.

The fetcher and stager share two counts: ``group_filled`` pulses once for
each group, in sequence order, after all its words of both frames have been
written into the banks, and ``group_release`` pulses once for each group
released, in sequence order.

6.2 Pipelining for 106 MHz
--------------------------

At the slow corner a full adder or a 4-input mux takes about 1.2 ns, so one
stage holds about six such levels after the clock-to-output, setup,
uncertainty and derate. The bilinear sample is split into a tap-select and
horizontal-product stage, a vertical-product stage and a rounding stage. The
half-cycle path from a macro's read data to staging has about 4 ns, since the
data leaves the macro about 0.4 ns after the falling edge.

7. Floorplan, power and clock tree
==================================

7.1 Outline
-----------

The outline is a rectangle of about 1.6:1, sized so that standard cells,
macros and their 10 um halos fill 58% of the core after scan insertion and
before the clock tree. A macro with its halo is 499.78 x 417.5 um
(0.2087 mm2), so the fourteen take 2.92 mm2. With the synthesized cell area
``A``, the core area is ``(A + 2.92 mm2) / 0.58``, and the die must stay under
7 mm2. The well taps take a small share of the rows as well, which the flow
adds to the occupied area. The first full synthesis gave 0.678 mm2 of cells
at scan-flop size, so the core is 3174.9 x 1985.6 um (ratio 1.60) and the
die, with a 10 um margin, 3194.9 x 2005.6 um (6.41 mm2). Six banks in a row
take 2878.7 um of that width, which leaves five channels of 46.9 um and end
strips of 30.4 um, above the 40 um and 20 um that routing needs.

The requirements give the block as about 80,000 instances with fourteen
256x32 macros. With four pixel lanes, the top of the accepted range, it
synthesizes to 47,483 cells with the macros and places as 62,000 to 72,000
cells once scan, the clock trees and repair are in. The 80,000 was an
estimate, and the block is neither padded toward it nor cut.

7.2 Macro placement
-------------------

The six previous-frame banks stand in a row along the north edge, mirrored
(MX) so that their read ports face south, and the six next-frame banks in a
row along the south edge in R0 with their read ports facing north. Their fill
ports face the north and south channels, where the fetcher's write registers
sit. The two vector banks stand at the west in the middle band, facing each
other around the vector-link pins. The stager's staging lines sit along each
bank row's read edge, and the lanes, medians and packer fill the middle band
toward the east, where the stream pins are. Channels between macros are at
least 40 um, and every macro keeps its orientation unrotated, because its
supply ring is met4 running vertically and the met5 straps run horizontally.

.. table:: Pin edges

   ============================================= =======
   Ports                                         Edge
   ============================================= =======
   m_axi_*                                       north
   vec_*                                         west
   m_axis_*                                      east
   apb_*, irq, scan_*, clk, rst_n, pclk, presetn south
   ============================================= =======

7.3 Power grid
--------------

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
met5 carries nothing else, and signals route on met1 to met4. Macro rings are
reached from met5. The supply pins are the met5 straps' ends at the west and
east edges, where the chip grid joins, so the static drop is judged from
those feeds: at most 3% of the rail, with 3.5 mW added for each macro.

7.4 Clock tree
--------------

The SRAM clock pins are balanced with the staging flops that capture their
read data. Clock gates sit ahead of the staging lines, the lane pipeline, the
hold and the fill buffers. In the layout each gate is copied to the clusters
of flops it drives, so that the gates are the leaves of the tree. Each SRAM
port gate drives only its macro's clock pin, is placed at that pin and is
never copied or merged. The skew
of the ``clk`` tree over all its flops and SRAM clock pins is held to
0.28 ns (3% of the period) at each corner, and that of ``pclk`` to 0.75 ns.
The port budgets count from the mean clock arrival at the flops, so the
tree's insertion delay (about 4.5 ns at ss) does not shorten them.

7.5 Frozen outline and RTL
--------------------------

The RTL is frozen at the release that carries this section. Bench, coverage
and mutants pass on it, and any later RTL change needs a reason from a
report, a review finding or a failing test. The outline is frozen with it at
the figures below, which follow from the frozen netlist by section 7.1. The
signal pins and the supply pins stay where release 1.0 put them, so that a
chip top placed against that release takes every later one unchanged.

.. table:: Frozen outline

   ============================ ======================
   Figure                       Value
   ============================ ======================
   Die width and height         3194.92 x 2005.60 um
   Core width and height        3174.92 x 1985.60 um
   Die area (die_area_um2)      6,407,731.6 um2
   Core to die margin           10.0 um on each side
   Start utilization            57.97 %
   Core width to height         1.60
   ============================ ======================

The table below lists each RTL change after the freeze with its reason.

.. table:: RTL changes after the freeze

   ======= ============================================ ==========================================
   Release Change                                       Reason
   ======= ============================================ ==========================================
   1.2     Each SRAM port's clock gated on its use       Run R5's power report: 245.9 mW against
           (section 5.5)                                 the 240 mW goal, 106.8 mW of it in the
                                                         SRAMs, whose view charges every clock
                                                         edge whatever the select
   1.3     CONFIDENCE bit 12, CLASS3_FALLBACK (sections  The estimator's next revision marks a
           2.5 and 7.6), as a patch in ``eco/class3/``   failed vector search with class 3
   1.4     The fetch of section 4.2 and the block wait   The testbench's block-rate check: the
           of section 4.3: groups released by the last   first block of a tile row started 19
           read that can touch them, a burst's place     cycles after the block before it at a
           free in the cycle after its last beat,        memory latency of 75 cycles, 43 with
           blocks 0 to 3 waiting for two groups, the     the second group split at 4 KB, and 48
           frame's first block for six                   in a picture one tile wide
   1.4     CLASS3_FALLBACK taken into the RTL            The layout is built again for the fetch,
                                                         so the patch of release 1.3 joins it
   ======= ============================================ ==========================================

7.6 Releases 1.3 and 1.4
------------------------

Release 1.3 added CLASS3_FALLBACK (section 2.5) to release 1.2's routed
layout as a functional ECO. The ECO's patch and layout scripts stay in
``eco/class3/`` with their sign-off configuration ``signoff/mci_eco1.toml``,
outside the build, and run at commit ``d656172``. Its runs C1 to C4 give its
steps and figures. Release 1.3 was not signed off, as 5 pins of its own nets
stayed over the slew limit at ss.

Release 1.4 changes the fetch (sections 4.2 and 4.3), so its layout is built
whole from the RTL, which now holds CLASS3_FALLBACK too, in the frozen
outline with release 1.0's pins. Every limit, margin and target of release
1.2 stands for it. With CLASS3_FALLBACK at 0 every output equals release
1.2's, and the latency stays at exactly 29 cycles.

8. Verification
===============

The reference model ``model/mci_model.py`` implements sections 2 and 3 and
writes the test cases in ``tests/cases/``. The self-checking testbench drives
the ports, models the AXI memory (set latency, error responses, a failure on
any read outside a frame buffer or across a 4 KB boundary), the motion
estimator and the display sink, and compares every output beat with the
model's expected stream. Every frame run without stalls at the ports and at
a memory latency of at most 75 cycles fails on two block starts more than 18
cycles apart. The testbench prints ``FIGURE block_cycles N`` (the largest
interval between the first beats of two blocks in a row over the sustained
run) and ``FIGURE latency_cycles N`` (runs without contention), and checks
LATENCY reads 29 for both bounds. ``make rate-sweep`` runs the sustained
run at a memory latency of 75 cycles on pictures of every width from 1 to 30
tiles, with and without a 4 KB split on every line, and on tall narrow
pictures, whose misses stand in ``tests/rate/misses.txt``. ``make
rate-envelope`` runs the pictures and latencies of ``tests/rate/envelope.txt``
at the edges of the envelope of section 4.5, and fails a run that holds the
block rate where the table says it slips, or the reverse. ``make
start-refusal`` writes each configuration register 2 to 8 ``pclk`` cycles
after a START, over 48 phases of ``pclk`` against ``clk``.
``make class3-bench`` runs the testbench with the class 3 runs of release
1.3 added by ``tests/class3/mci_tb.patch``.

A port-control model of the macro (``tests/sram_ports/mci_sram_port_check.sv``)
is listed with the SRAM's bench model in ``signoff/mci.toml``, so it is bound
to every macro in every bench run, on the RTL and on netlists, and fails the
run on a breach of the port rule of section 5.5. It times rule 1 against
the longer of the mode's period and the last interval between ``clk``
edges, so a run that enters shift in mid-frame is judged at each clock as
it runs. ``make sram-ports`` shows it failing on two bad gates from
``tests/cases/sram_ports/``: one enabled by the select alone, and one
without the core reset term. ``make sram-ports-shift`` enters shift in
mid-frame, shifts at 40 ns and resets, and shows the check failing on a
clock held low in shift.
