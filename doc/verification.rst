.. ----------------------------------------------------------------------------
.. verification.rst    Testbench, cases, figures and known gaps
.. ----------------------------------------------------------------------------

=============================================
MCI Interpolator: Verification
=============================================

1. Testbench
============

The testbench ``mci_tb`` drives every port of ``mci`` and checks what comes
back against the specification and the reference model. It holds an AXI4
memory with a set latency, stalls, error responses and a failure on any
burst outside a frame buffer, across 4 KB, unaligned, longer than two beats
or beyond 48 outstanding; a motion estimator that may run ahead of START and
send stray records; a display sink with three ready patterns; and an APB
master. Every beat is compared with the case's expected stream, and every
beat address of both frames must be fetched exactly once per tile row that
covers its line.

The reference model ``model/mci_model.py`` writes the cases in
``tests/cases/`` (``make`` does not rerun it; ``tests/test_model.py`` fails
when the committed cases differ from a fresh run). The pans are also
computed by shifting the picture, without the model, and the generator stops
if the two disagree. The folders ``abstract``, ``abstract_pins``,
``early_report``, ``floorplan_areas`` and ``readback`` of ``tests/cases/``
are not bench cases. They hold the hand-written bad inputs of the project's
own checks, beside the pin list of ``abstract_pins``, which
``scripts/abstract_pins.py`` writes from that folder's good abstract.

2. Runs
=======

The sign-off command and ``make bench`` run the twelve runs below. In
Verilator they take 8 s together after a build of about 50 s
(``make bench``).

.. table:: Bench runs

   ============================ ===============================================================
   Run                          Content
   ============================ ===============================================================
   test=workload                1920 x 24 at memory latency 0, 16, 40, 64 and 75; block rate
   test=still                   still pictures at every phase 0 to 8; output equals input
   test=vectors                 vector corners, all classes, random thresholds, every phase
   test=pans                    whole-pixel pans right and down, eighth-pixel pans
   test=shapes                  64 x 8, 64 x 32, 256 x 8, and 1920 x 16 at pitch 3840, then
                                64 x 32 and the workload 64 bytes below a page at latency 75
   test=stalls                  tready dropped at each of 18 schedule slots, random stalls
   test=stalls +seed=2          the same with other random stalls
   test=axi_errors              error responses on chosen beats, AXI_ERRORS, output unchanged
   test=core_reset              rst_n alone after records 2, 482 and 719, then a whole frame
   test=apb_reset               presetn alone in mid-frame, first access after it, START rules
   test=registers               map, field rules, refusals, irq, records before START
   test=registers +pclk_ns=5    the same with the APB clock faster than the core clock
   ============================ ===============================================================

Every run also carries a port-control model of the SRAM macro
(``tests/sram_ports/mci_sram_port_check.sv``), listed with the SRAM's bench
model in ``signoff/mci.toml`` and bound to each of the fourteen macros, on
the RTL and on netlists. It fails the run on a breach of the macro's port
rule (specification, section 5.5): a port left open or unknown for more than
1.5 periods without an edge, or an access while the other port is held open.
``make sram-ports`` runs it on the RTL and shows it catching a port gate
enabled by the select alone and one without the core reset term, each on a
port held from after power-up (run K1). The released bench's own checks pass
on both of those gates.

3. Figures
==========

The bench fails any frame run without stalls at a memory latency of at most
75 cycles in which two block starts lie more than 18 cycles apart. It prints
``FIGURE block_cycles`` (the largest interval between block starts over the
workload run) and ``FIGURE latency_cycles`` (runs without contention) for
the sign-off goals, and one line a frame with the memory latency, the mean
block rate and the LATENCY bounds. On the RTL every frame without contention
reads LATENCY 29 to 29, and no two block starts lie more than 18 cycles
apart in any frame of the twelve runs.

The checks below run on the RTL beside the sign-off command's bench.

.. table:: Own runs on the RTL

   ============================== ================================================================
   Check                          Content
   ============================== ================================================================
   ``make rate-sweep``            the workload run at a memory latency of 75 cycles on 132
                                  pictures: 1 to 30 tiles and 3 tile rows, aligned or split
                                  at 4 KB in the row's first tile, and 1 to 8 tiles and 16 tile
                                  rows, aligned or split in each group in turn, with the
                                  misses listed in ``tests/rate/misses.txt`` (run B2)
   ``make rate-envelope``         the workload run on the 124 pictures and latencies of
                                  ``tests/rate/envelope.txt``: 1 to 4 tiles of at most three
                                  tile rows at latency 75, aligned and split in each group,
                                  5 to 30 tiles of 30 to 135 tile rows at latency 75, 1 to
                                  4 tiles of 60 and 135 tile rows at latencies 1 to 52, and
                                  four runs at its edge, three of which must slip (run B3)
   ``make start-refusal``         a write to each configuration register that completes 2
                                  to 8 ``pclk`` cycles after a START, over 48 phases of
                                  ``pclk`` against ``clk``, with the outcome read back (run A1)
   ``make class3-bench``          the vectors, core reset, APB reset and register runs with
                                  the class 3 cases and CLASS3_FALLBACK writes that
                                  ``tests/class3/mci_tb.patch`` adds to a copy of the bench
   ``make sram-ports-shift``      a frame entered into scan shift at the functional clock,
                                  shifted at 40 ns and reset, with the SRAM port check on
                                  every macro, and a clock held low in shift that the check
                                  must report (run K3)
   ============================== ================================================================

4. Netlist and layout checks
============================

The checks below run on the final layout and its netlist, besides the
sign-off command, which runs the twelve bench runs on the final netlist
itself (gatesim). Each own check is shown to fail on a broken input by
``tests/run_checks.sh``.

.. table:: Checks of the final netlist and layout

   ============================== ================================================================
   Check                          Content
   ============================== ================================================================
   ``make netlist-bench``         the vectors, still and workload runs on ``build/flow/final.v``
                                  and on the RTL, with the latency and the longest interval
                                  between block starts of every frame, from a monitor bound
                                  to the top
   ``make scan-shift``            a pseudo-random pattern through each of the 16 chains of
                                  ``final.v`` in shift mode, compared at ``scan_out`` after
                                  exactly the chain's length
   ``make scan-reset``            pseudo-random data and then their complement shifted into
                                  every chain of ``final.v``, ``rst_n`` asserted while
                                  ``scan_en`` is still 1 and held 8 cycles, then 50 idle
                                  cycles, with the SRAM port check bound to each macro at
                                  the 40 ns shift period
   ``make xcheck``                four-state simulation of the RTL, no control output unknown
                                  during or after each reset
   ``make equiv-final``           ``final.v`` proved equal to the RTL from reset, scan outputs
                                  removed and ``scan_en`` held at 0
   ``make gate``                  macros, supplies, routes, router violations, constraints and
                                  slack of the final layout in both modes, against
                                  ``signoff/pending``
   ``make clock-sinks``           skew and insertion delay over every flop and SRAM clock pin
                                  at ss, tt and ff
   ``make ir-report``             static drop of VDD and VSS from the met5 strap ends at tt,
                                  3.5 mW added for each macro
   ============================== ================================================================

The netlist bench runs in Verilator. Verilator lets the bench see a cell
flop's new output at the same clock edge that loads it, so the netlist sits
in a shell that delays its outputs and the macros' inputs by 1 ns. The runs
check function and not timing.

5. Known gaps
=============

The following weaknesses are known and not closed by a test.

* The bench cannot see a block's first window read at the ports, so the
  29-cycle latency is read from the block's own LATENCY register. The bench
  checks the 18-cycle block spacing and every beat at the ports, but a fault
  that moved the monitor's start and the pipeline together would pass.
* One mutant survives in the fetcher's pairing of the two windows' group
  ends (``window_pending``). It changes behaviour only when the previous-frame
  window finishes a group two or more cycles before the next-frame window.
  The fetcher issues each line's next-frame burst after its previous-frame
  burst and data return in order on one ID, so no legal memory reaches that
  case.
* The sign-off command compiles any bench process longer than 200,000
  characters of C++ on its own, and its copy of the file then holds member
  functions that no longer compile. The bench therefore lets Verilator inline
  its small ``fail`` functions and keeps every process under that length.
* Metastability is not modelled. Crossings are tested with the APB clock at
  25 ns and 5 ns and a phase offset, not with random resolution.
* The envelope of the block rate (specification, section 4.5) rests on
  sample pictures. Pictures split on every line are run at 60 tile rows at
  most, since the memory model holds 4 MB, and pictures of 135 tile rows
  only with pitches of ``128 * TILES`` bytes. Latencies between those of
  ``tests/rate/envelope.txt`` and above 75 are not run.
* The rate sweep and the envelope run on the RTL. The final netlist's block
  rate comes from the netlist bench's three runs.
* The refusal after START is run on the RTL in zero-delay simulation at the
  rated clocks, where each synchronizer resolves the same way at a given
  phase. It shows at which phases a write that completes 4 ``pclk`` cycles
  after START is refused, not how likely that is in silicon.
* ``make class3-bench`` runs on the RTL only. The class 3 function reaches
  the final netlist through the equivalence proofs, since the sign-off
  command runs the released bench, which has no class 3 runs.
* A read's two cycles from request to bank latch never stop (specification,
  section 4.3), so a fill cannot meet a released group's last read. No
  directed run holds the output at latency 1 right after a release. The
  stalls run drops ``m_axis_tready`` at every slot at latency 16 and at
  random at latency 24.
* The SRAM port check allows at least 60 ns without an edge while
  ``scan_mode`` is high, whatever the shift clock, and reports a functional
  clock that slows without ``scan_mode`` at its first slow edge (run K3).
* A core reset shorter than the stated 100 ns is not tested.
* The netlist bench runs three of the twelve runs (vectors, still and
  workload). Stalls, resets, error responses and the register runs reach the
  final netlist only through the sign-off command's gatesim.
* The netlist bench takes the phase and vector range of each case from the
  case files, not from what the netlist received.
* The scan shift simulation checks the chains' order and length, not the
  capture cycle or any fault coverage. No ATPG pattern set exists.
* The simulators used for the bench have two states, so the SRAM port
  check's case of a select sampled as X or Z never runs. The four-state
  check (``make xcheck``) does not carry the port check.
* ``make bench`` runs the released ``tb/run_bench.sh``, whose list of model
  files is fixed, so its runs go without the port check. The sign-off
  command's bench, gatesim and mutant runs, the netlist bench and ``make
  sram-ports`` carry it.
* ``make scan-reset`` runs one seed and one order of the mode change, with
  ``presetn`` held high and cell models without delay. Its rule 1 counts
  any stretch of more than 60 ns without a port edge, so a test program
  that pauses between shift and reset cannot be judged by it (run K2).
* Capture cycles are not simulated. A capture cycle runs the core on its
  shifted state, which can break the SRAM port rule (integration notes,
  section 6).

6. Release 1.3
==============

Release 1.3's bench is release 1.2's with the patch of ``eco/class3/``
applied, and keeps every run and check of release 1.2. It was written from
the specification's sections 2.5 and 7.6 and the port description's section
5.1 apart from the patch's RTL. The model gains CLASS3_FALLBACK, and ten
cases of 2 x 2 tiles come in pairs that differ only in the bit, at phases 0,
2, 4, 5 and 8 with CONF_LOW and CONF_SLOPE of (0, 3), (12, 1), (30, 2), (6, 0)
and (20, 3). About half their blocks are class 3, mixed with the other
classes at random confidences. The bench still has twelve runs, so the new
checks sit in existing runs, as the table below gives.

.. table:: Checks added for release 1.3

   ============================ ===============================================================
   Run                          Added check
   ============================ ===============================================================
   test=vectors                 the ten class3 cases, bit at 0 and at 1, beat by beat
   test=registers               bit 12 written and read back, alone and with the other fields;
                                seven writes with bit 12 or 13 and a reserved bit refused; a
                                write of bit 12 in mid-frame that the running frame ignores
                                and the next START takes (three frames back to back)
   test=registers +pclk_ns=5    the same with the fast APB clock
   test=apb_reset               a CONFIDENCE write with bit 12 changed, refused while START
                                waits; presetn alone in mid-frame with the bit set, an access
                                in the first cycle after it, the bit kept and used again
   test=core_reset              rst_n alone in mid-frame of a bit-1 case, CONFIDENCE read
                                during the reset and in the first access after it, the kept
                                bit used by the next frame
   ============================ ===============================================================

On release 1.2's RTL the new checks fail in five runs (vectors, both
registers runs, apb_reset and core_reset), first on the refused write of bit
12. The sign-off command runs every run on the patched RTL, on the patched
netlist and on the ECO's final netlist (gatesim), so the mid-frame write of
bit 12 runs on the ECO netlist, which shows a new flop on the wrong clock
(review finding F2). Its mutant draw, taken by each expression's text, holds
none of the patch's lines, so ``make eco-mutants`` runs nine mutants of
those lines on the patched bench (``eco/class3/mutants.py``), each of which
must fail a run. ``make eco-netlist-bench`` runs the netlist bench with the
class 3 cases on the patched RTL and the ECO's final netlist.

Known gaps of release 1.3's tests:

* The refusal of a CONFIDENCE write while START waits is checked once, in
  apb_reset, and no mutant aims at it.
* The nine own mutants change one line each. A mutant that samples the live
  bit instead of the one taken at START fails the mid-frame check in both
  registers runs, as a hand-made copy showed once, but it is not among the
  nine, since it needs more than one line changed.
