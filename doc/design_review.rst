.. ----------------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=====================================
MCI Interpolator: Design Review Table
=====================================

1. Findings
===========

The plan was reviewed by reading only, in passes on ordinary operation, on
limits and errors, and on budgets. Each finding below came with a worked
failing case. The table gives the case, its severity, the fix taken into the
specification (or the reason for none) and the test or run that covers it.
Bench runs are named by their plusargs.

.. table:: Review findings

   ===== ====== ================================================================= ================================================================ =========================================================
   No.   Sev.   Failing case                                                      Fix                                                              Test or run
   ===== ====== ================================================================= ================================================================ =========================================================
   R1    high   v = (8, 0) at k = 4 gave offsets of half the motion               offsets -round(k v / 4) and that plus 2v, 14-bit, halves up      tests/test_model.py offset table; test=vectors, test=pans
   R2    high   whole-line fills stalled a 1920-wide frame to 18.08 to 21 cycles  group claims as soon as released, 48 bursts in flight            test=workload at memory latency 0, 16, 40, 64 and 75
   R3    high   footprint clamp moved the last block column and row of a still    offsets clamped to the window, taps clamped to the picture       test=still (every phase), test=shapes, test=pans
   R4    high   pipeline of 15 cycles broke the frozen 29-cycle latency           a 14-stage hold in the packer, latency exactly 29                test=still, test=vectors, test=pans, test=shapes
   R5    high   rst_n alone mid-frame made record 5,001 block (0, 0)              vec_sof marks a frame, records dropped until seen                test=core_reset
   R6    high   START during rst_n accepted, BUSY stuck, presetn tore config      four-phase handshakes, shadows without reset, refusals           test=core_reset, test=apb_reset, test=registers
   R7    high   58% of the free area read 75% with macros counted                 utilization counts cells, macros and halos                       floorplan check on the placed design, global route
   R8    med    last tile fetched past every line, row 0 fetched lines -4..-1     only words and lines inside the picture are fetched              bench memory fails any read outside a frame buffer
   R9    med    output stall one cycle after a read let staging take the next     issued reads always land; bubbles for missing input              test=stalls (tready dropped at each of 18 slots)
   R10   med    no edge rule, a one-row picture never produced vectors            replication at all four edges, flush of the last row             test=shapes (tiny, one_row, one_tile)
   R11   med    three lanes on columns L and L+4 left columns without a lane      four lanes; three only if synthesis shows four far too large     trial synthesis cell count in runs/
   R12   med    a shared SRAM address net fails the 0.04 ns pin slew              registers per bank in the bank wrapper, kept through synthesis   electrical check at the slow corner
   R13   low    arlen[7:1] and araddr[4:0] are constant outputs                   listed as constant outputs with their reason                     structure check on the synthesized netlist
   R14   low    scan outputs unconstrained in func, resets unconstrained in shift scan outputs false in func, every port budgeted in shift         signoff --early in both modes
   R15   low    a registered ready would duplicate a transfer                     a ready input may enable its edge register in the same cycle     test=stalls, test=workload (ready held high)
   C1    high   half-line bursts at pitch 3840 cross 4 KB (bytes 4064 to 4127)    a two-beat burst that would cross 4 KB is split in two           test=shapes (full_width: pitch 3840, 4 KB base)
   C2    high   24 bursts in flight sustain only 52 cycles of memory latency      48 bursts in flight. Row starts gain lead as blocks 0 to 3 wait   test=workload and test=shapes (one_tile, workload 64 bytes
                                                                                  for two groups only, groups are released by their last reading    below a page) at memory latency 75, make rate-sweep (run B2)
                                                                                  line and the frame's first block waits for six groups. The rate
                                                                                  holds up to latency 75 in pictures of five tiles or more or of
                                                                                  three tile rows at most, and up to 52 in any (section 4.5)
   C3    med    vectors offered before START were dropped until the next sof      vec_ready low until START reaches the core, then sof search      test=registers (estimator ahead of START)
   C4    med    presetn alone mid-frame could report DONE for the wrong frame     frame continues, BUSY from the core's running level, pready low  test=apb_reset
   ===== ====== ================================================================= ================================================================ =========================================================

The clock gating of the SRAM ports in release 1.2 changed the architecture,
so it was reviewed in the same way before any design work. Its findings are
given in the table below.

.. table:: Review findings of release 1.2

   ===== ====== ================================================================= ================================================================ =========================================================
   No.   Sev.   Failing case                                                      Fix                                                              Test or run
   ===== ====== ================================================================= ================================================================ =========================================================
   G1    high   a gate enabled by the select alone stops the clock low after an   the enable also takes the select register's copy from the cycle  port rule checked in every bench run (section 5.5 of the
                access, so the port stays open: in the conditioner, port 1 holds  before, so every access is followed by an edge that closes the   specification); make sram-ports: select_only caught in
                column c and port 0 then writes column c of the same bank         port                                                             test=vectors (run K1)
   G2    med    power-up, scan shift and a core reset just after an access leave  the gate is also enabled while the synchronized core reset is    test=core_reset with the port check active; make
                a port open, because no edge passes while the selects are high    asserted, and operation after scan shift starts with a core      sram-ports: no_reset_term caught in test=core_reset
                                                                                  reset, asserted no later than the fall of scan_en                (run K1); make scan-reset on the final netlist (run K2)
   G3    low    the predicted saving did not add up and left out the trailing     prediction worked from the measured select activity of the       run E1 (prediction) against sign-off's power_mw of
                edges of G1                                                       sign-off workload, marked as an estimate on the typical-only     run R6
                                                                                  SRAM view
   ===== ====== ================================================================= ================================================================ =========================================================

Release 1.3 changes the register map and the released layout by a
functional ECO, so the plan of the ECO was reviewed in the same way before
any design work, against the requirements, the plan and the sign-off
command's notes on its frozen and equivalence checks and on ECOs. The
function was found sound. The findings on how the ECO is carried out are
given in the table below.

.. table:: Review findings of release 1.3

   ===== ====== ================================================================= ================================================================ =========================================================
   No.   Sev.   Failing case                                                      Fix                                                              Test or run
   ===== ====== ================================================================= ================================================================ =========================================================
   F1    high   an incremental route of release 1.2's layout also reroutes        only the changed nets are routed, every other net's wires held   nets rerouted against the ceiling in the ECO records
                neighbours and the clk trunks, so nets rerouted exceeds a         as special wires in a session of their own and the routes        (runs C1 to C4; C2 routed incrementally and moved 393
                ceiling drawn from the patch and closed paths change              spliced back; the ceiling counts the changed nets alone          neighbours, 12 of them clock nets; C3 none; C4 four signal
                                                                                                                                                   nets, no clock net); frozen, slack and clocks checks at
                                                                                                                                                   sign-off of the ECO layout (runs R10, R11)
   F2    high   a new flop hung on the nearest clk leaf may sit behind a gate     each new flop takes its sibling's clock net and is placed        equivalence of the ECO netlist with the patched RTL
                that is off in the start_go cycle, so a mid-frame write of bit    beside it                                                        (make eco-equiv, sign-off equiv and rtl); the registers
                12 never reaches the next frame; only the netlist shows it                                                                         run's mid-frame write of bit 12 on the ECO netlist
                                                                                                                                                   (sign-off gatesim)
   F3    med    CI would grow by synthesis, an ECO route and its equivalence,     the repair uses release 1.2's routed repair settings, so every   CI time in the README; make signoff from a clean clone
                and a repair on sign-off's parasitics needs a whole sign-off      build gives the same layout; CI applies the patch and runs the   with both configurations
                run first                                                         ECO's model tests and bench, make signoff the rest
   F4    med    an upsized start cell at 56% utilization shifts a neighbour, so   start cells are dont_touch and locked during the repair, with    cells_moved and cells_resized of the frozen check on the
                the frozen placement check fails                                  targets of no start cell moved or resized                        ECO layout, both 0
   ===== ====== ================================================================= ================================================================ =========================================================

The fetch change of release 1.4 changes the architecture, so it was reviewed
in the same way, against the requirements and the changed sections of the
plan, after its RTL had been written. The releases, the burst-place rule and
the frame's first wait were worked through at the clamps of section 2.3 and
held. The findings are given in the table below.

.. table:: Review findings of release 1.4

   ===== ====== ================================================================= ================================================================ =========================================================
   No.   Sev.   Failing case                                                      Fix                                                              Test or run
   ===== ====== ================================================================= ================================================================ =========================================================
   D1    high   the order of bursts was left free, and a window takes half a beat each line's previous-frame burst goes before its next-frame      every bench run, which fails two block starts over 18
                a cycle, so a fetch of one frame's bursts first halves the rate   burst, as the fetcher does (section 4.2)                         cycles apart up to latency 75; make rate-sweep (run B2)
   D2    med    blocks 4 to 7 waiting on the first group's ring slot would wait   the wait counts filled groups in sequence order, and blocks 4 to test=workload at memory latency 75
                for its refill, about 143 cycles a tile                           7 wait for the tile's third group (section 4.3)
   D3    med    a read held by output credit between its request and its latch    the two cycles from request to latch run on the free clock, so   test=stalls drops tready at each slot at latency 16, not
                could meet the fill of its released group at latency 1            no read is held there (section 4.3)                              at 1; no directed test at latency 1 exists
   D4    med    "more than about 90%" cannot be judged: 2 tiles aligned and 4     section 4.5 states where the rate holds: up to latency 75 in     make rate-sweep with its listed misses (run B2), make
                tiles split need the same 90% and only one misses                 pictures of five tiles or more or of three tile rows at most,    rate-envelope (run B3)
                                                                                  up to 52 in any, and names the 16-row pictures that miss at 75
   D5    low    a one-tile picture has 147 cycles of lead for a row's second      stated in section 4.5                                            test=shapes (one_tile) at latency 75; run B2 (slips at
                group, not 216                                                                                                                     77)
   D6    low    two sentences were wrong: the ring's contents and the rows that   reworded (sections 4.2 and 4.5)                                  none
                the frame's first block waits for in a two-tile picture
   D7    low    the 30-tile shares of the table were 69% and 70%, not 73% and 75% corrected                                                        none
   D8    low    the 105-cycle bound counted middle tiles only                     a full 30-tile row, 103 cycles and 101 split, marked not run     none
   D9    low    160 beats in 144 cycles is more than one data channel carries     restated as 128 beats a tile over a tile row                     none
   D10   low    "23 pixels right of it" could be read from the block's right edge columns bx - 16 to bx + 23 (section 4.3)                         none
   ===== ====== ================================================================= ================================================================ =========================================================

2. Checked and kept
===================

The bank mapping holds every footprint that the window can hold, across the
ring's wrap, with exactly 256 addresses a bank (tests/test_model.py encloses
every footprint start and checks its six banks). Port 0 and port 1 never meet
on one address, because a group is filled only after its last reader has
been latched. The half-cycle read path rests on the SRAM's typical-only
Liberty view with its derate, so its slack is an estimate until sign-off
timing has run.
