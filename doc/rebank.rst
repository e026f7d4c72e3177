.. ----------------------------------------------------------------------------
.. rebank.rst    Frame window bank mapping and its figures
.. ----------------------------------------------------------------------------

===============================
MCI Interpolator: Rebank Record
===============================

1. Bank mapping
===============

Each frame window holds 96 word columns by 16 lines, 1,536 words. The
earlier plan held it in three 512x32 macros (sky130_sram_2kbyte_1rw1r_32x512_8),
a shape that the kit has since withdrawn and that the flow's kit set-up
refuses. This release holds the same window in six 256x32 banks
(sky130_sram_1kbyte_1rw1r_32x256_8), and the mapping below is frozen. Window
column ``c`` of window line ``l`` lies in bank ``c mod 6`` at address
``16 l + c div 6``, so the line forms address bits 7:4 and the column
quotient bits 3:0. The ring, its groups and the placement of picture words
in window columns are those of specification section 3.1 and did not change
with the banks.

The table compares the two mappings for one frame window.

.. table:: Window bank mapping

   ================================ ================================== ==================================
   Item                             Earlier plan                       This release
   ================================ ================================== ==================================
   Macro                            sky130_sram_2kbyte_1rw1r_32x512_8  sky130_sram_1kbyte_1rw1r_32x256_8
   Banks per window                 3                                  6
   Words per bank                   512                                256, all used
   Capacity                         1,536 words                        1,536 words
   Bank of column c                 not recorded                       c mod 6
   Address of column c, line l      not recorded                       16 l + c div 6
   Words read per cycle             not recorded                       6, one from each bank
   Macros in the block              not recorded                       14 (6 previous, 6 next, 2 vectors)
   ================================ ================================== ==================================

The read requests are formed in ``mci_block_stager`` and the fills in
``mci_tile_fetcher``. Each ``mci_window`` only connects its six banks.

.. table:: Address forming

   ========================== ================================================================
   Access                     Address in bank b
   ========================== ================================================================
   Shifted footprint line     16 l + q, with q the first word's column div 6, or 16 l + q + 1
                              in the banks below the first word's bank (q + 1 wraps to 0)
   Co-located line            the same, from the line's first word
   Fill, quad n of a beat     columns 4n to 4n+3, the first in bank 0, 4 or 2 as n mod 3 is
                              0, 1 or 2, at 16 l + 2 (n div 3), or one more in the banks below
                              the first
   ========================== ================================================================

2. Why no footprint can conflict
================================

Specification section 3.3 gives the argument. In numbers it runs as follows.

* Six consecutive window columns have six different remainders modulo 6.
  Because 96 is 16 times 6, this also holds across the ring's wrap from
  column 95 to column 0, where the quotient steps from 15 to 0 inside the
  same line's 16 addresses.
* A shifted footprint line is 12 pixels from an even pixel, so 6 consecutive
  words. It is read in one cycle with exactly one access in each bank. A
  co-located line is 4 consecutive words in 4 banks.
* A block reads 9 shifted and 8 co-located lines of each frame in its 18
  cycles (section 4.3), one line a cycle, so no bank's read port is asked
  for two words in one cycle.
* Each bank has 16 lines times 16 quotients, exactly its 256 words, so no
  two window words share a bank and an address.
* A fill writes half a beat a cycle, four consecutive columns in four banks,
  through the read-write port. A group is released in the cycle of its last
  read request, two cycles before the banks latch that read, and its next
  fill needs an address beat, a data beat and three register stages before
  its first write (section 4.2). The two ports therefore never meet on one
  address.

3. Bench figures
================

The figures come from ``tests/netlist/run_netlist_bench.sh``, which builds
the self-checking testbench in Verilator on the RTL (``--rtl``) or on the
netlist file given, runs ``test=vectors``, ``test=still`` and
``test=workload``, and fails on a failed run, a time-out or a missing or
unparsed figure line. The vectors run takes every phase with the vector
corners (vx and vy from -2048 to 2047 after conditioning) and reaches all
eight offset clamps of section 2.3. The still run takes every phase with
zero vectors, and the workload gives the block rate across 1920 x 24. Flops
start at random values in every run. ``tests/netlist/selftest.sh`` shows
that the script fails on a netlist whose stream data bit 5 is stuck at 0 and
on a missing netlist.

Each column of the figures comes from the run below, with NETLIST standing
for the file in the design column.

.. table:: Runs of record

   ================ ============================================= ============================================= ==========
   Column           Command                                       Design                                        Commit
   ================ ============================================= ============================================= ==========
   RTL              ``run_netlist_bench.sh --rtl``                RTL files of design.json                      f772ad7
   Final netlist    ``run_netlist_bench.sh NETLIST``              build/flow/final.v (sha256 e19ecc35)          f772ad7
   ================ ============================================= ============================================= ==========

The next table gives the longest interval between two block starts, then the
least and greatest LATENCY, for each frame. A still or workload row covers
the frames of its run, which read the same in each. An axis is listed under
the clamps where both its low and its high clamp are reached. Section 4.4
requires a latency of exactly 29 cycles and section 4.5 a block every 18
cycles.

.. table:: Block rate and latency, cycles

   ================ ====== ============================= ================== ============ ============
   Frame            k      Offset clamps reached         Memory latency     RTL          Final
   ================ ====== ============================= ================== ============ ============
   vectors_k0       0      next x and y                  75                 18 29..29    18 29..29
   vectors_k1       1      previous x, next x and y      3                  18 29..29    18 29..29
   vectors_k2       2      all eight                     40                 18 29..29    18 29..29
   vectors_k3       3      all eight                     16                 18 29..29    18 29..29
   vectors_k4       4      all eight                     64                 18 29..29    18 29..29
   vectors_k5       5      all eight                     75                 18 29..29    18 29..29
   vectors_k6       6      all eight                     3                  18 29..29    18 29..29
   vectors_k7       7      previous x and y, next x      40                 18 29..29    18 29..29
   vectors_k8       8      previous x and y              16                 18 29..29    18 29..29
   still_k0 to k8   0 to 8 none, zero vectors            0, 9, 23, 40, 75   18 29..29    18 29..29
   workload         4      none, vx 5 to 11, vy 1 to 7   0, 16, 40, 64, 75  18 29..29    18 29..29
   ================ ====== ============================= ================== ============ ============

Every beat of every frame matched the expected stream, and the final
netlist agrees with the RTL in every figure. Both columns come from ``make
netlist-bench`` inside ``make signoff`` of run R12, on a clean clone at
commit ``f772ad7``, the layout of release 1.4. The final netlist's build
took 167 s. The sign-off equivalence check of run R12 proved the final
netlist equal to the RTL. Section 4.5 of the specification gives the memory
latencies at which the block rate holds in other pictures (runs B2 and B3).

4. Timing through the banks
===========================

The banks' timing views are typical only, and sign-off derates their cells
by 10 % at every corner, so the figures below are estimates. They are the
worst slack of each kind of path through the banks in mode func, from the
sign-off timing reports of run R12 (layout of commit ``f772ad7``).

.. table:: Worst slack through the banks, ns (estimates)

   ==================================== ========= ========= =========
   Path                                 ss        tt        ff
   ==================================== ========= ========= =========
   Setup into the bank input pins       +4.735    +6.771    +7.637
   Setup, read data to staging flops    +2.082    +2.887    +3.247
   Hold into the bank input pins        +0.459    +0.242    +0.158
   Hold, read data to staging flops     +4.787    +4.893    +4.966
   ==================================== ========= ========= =========

The read data path is the half-cycle path from the banks' falling-edge read
to the staging flops (specification section 4.3).

5. Open items
=============

* Verilator shows a UDP flop's new output to behavioural code at the clock
  edge that loads it. The script therefore wraps the netlist in a shell that
  delays its outputs and the SRAM models' inputs by 1 ns, as a
  clock-to-output delay would. Without the shell the first burst leaves with
  a stale address, and with the output delay alone the banks answer each
  read with the following read's word, so that beats differ.
* The runs are zero-delay and check function, not timing.
* Stalls, error responses, resets and register rules are not in this set.
  On the final netlist they run only within the sign-off command's gatesim.
  Scan shift is simulated separately (``make scan-shift``).
