.. ----------------------------------------------------------------------------
.. runs.rst    Table of runs
.. ----------------------------------------------------------------------------

=============
Table of runs
=============

Each run that decided something is listed below with its record. For
placement runs, timing is setup and hold WNS at ss in mode func with ideal
clocks. For routed runs it is the sign-off command's worst setup and hold
slack over both modes and all three corners. Overflow counts global-routing
edges beyond their physical tracks, and DRC the sign-off deck's markers. The
hand-off run compares the timing models with flat timing of the block.

.. table:: Runs

   ===== ======================= ============== ========= ======== ======= ========= ======= ================= ============================
   Run   Record                  Stage reached  WNS (ns)  TNS (ns) Hold    Overflow  DRC     Area              Outcome
   ===== ======================= ============== ========= ======== ======= ========= ======= ================= ============================
   S1    s1_trial_synthesis      synthesis      estimate  estimate                           573,295 um2 cells four lanes kept
   B1    b1_block_rate           RTL bench                                                                     release moved to the request
   P1    p1_first_placement      detailed place +0.69     0.00     +0.10   not run   not run 6.41 mm2 die      placed, timing met
   P2    p1_first_placement      detailed place +0.62     0.00     +0.08   not run   not run 6.43 mm2 die      extra write register dropped
   R1    r1_first_route          GDS            +0.435    0.00     -0.005  none      not run 6.41 mm2 die      GDS stream and scan_in mended
   R2    r2_second_route         GDS            +0.183    0.00     +0.086  none      0       6.41 mm2 die      rtl, slew and sdc mended
   R3    r3_signoff              GDS, sign-off  +0.183    0.00     +0.085  none      0       6.41 mm2 die      SIGNOFF PASS
   H1    h1_handoff              hand-off views                                                                arcs within 11.5 ps of flat
   T1    t1_clock_trees          GDS (trials)   +0.18 [1] 0.00     +0.13   none      not run 6.41 mm2 die      leaf tree kept, ss skew 0.315
   R4    r4_signoff              GDS, sign-off  +0.459    0.00     +0.125  none      0       6.41 mm2 die      SIGNOFF PASS, ss skew open
   H2    h2_handoff              hand-off views                                                                arcs within 10.0 ps of flat
   V1    v1_release.txt          release run    +0.459    0.00     +0.125  none      0       6.41 mm2 die      SIGNOFF PASS with --release
   T2    t2_clock_power          GDS (trials)   +0.51 [1] 0.00     +0.12   none      not run 6.41 mm2 die      merged leaves kept, 42.2 mW
   H3    h3_handoff              hand-off views                                                                arcs within 8.0 ps, pins as 1.0
   R5    r5_signoff              GDS, sign-off  +0.598    0.00     +0.064  none      0       6.41 mm2 die      SIGNOFF OPEN, power goal open
   V2    v2_release.txt          release run    +0.598    0.00     +0.064  none      0       6.41 mm2 die      SIGNOFF FAIL with --release
   E1    e1_sram_clock_activity  prediction                                                                    17.4 mW saved, 228.5 mW
   K1    k1_sram_port_check      RTL bench                                                                     both bad port gates caught
   T3    t3_sram_gates           GDS (trials)   +0.38 [1] 0.00     +0.05   46 edges  not run 6.41 mm2 die      pins of 1.0, seed 2, 40.8 mW
   R6    r6_signoff              GDS, sign-off  -0.146    -0.567   passed  46 edges  not run 6.41 mm2 die      SIGNOFF FAIL, ss setup
   H4    h4_handoff              hand-off views                                                                arcs within 11.0 ps, pins as 1.0
   R7    r7_signoff              GDS, sign-off  +0.104    0.00     +0.055  46 edges  0       6.41 mm2 die      SIGNOFF PASS, 224.0 mW
   K2    k2_scan_reset           netlist bench                                                                 ports closed by the reset
   R8    r8_signoff              GDS, sign-off  +0.104    0.00     +0.055  46 edges  0       6.41 mm2 die      SIGNOFF PASS, one invocation
   R9    r9_signoff              GDS, sign-off  +0.104    0.00     +0.055  46 edges  0       6.41 mm2 die      SIGNOFF PASS, scan reset in
   V3    v3_release.txt          release run    +0.104    0.00     +0.055  46 edges  0       6.41 mm2 die      SIGNOFF PASS with --release
   C1    c1_held_route           ECO route                                 not run   not run 6.41 mm2 die      399 router violations left
   C2    c2_incremental_route    ECO GDS                                   not run   not run 6.41 mm2 die      393 neighbours rerouted
   C3    c3_eco_layout           ECO GDS        +0.30 [2] 0.00     +0.29   3 edges   not run 6.41 mm2 die      no neighbour, 306 cells added
   H5    h5_handoff              hand-off views                                                                views of 1.3, pins as 1.0
   R10   r10_signoff             GDS, sign-off  +0.066    0.00     +0.056  3 edges   0       6.41 mm2 die      1.2 PASS, 1.3 FAIL on slew
   C4    c4_eco_layout           ECO GDS        +0.42 [2] 0.00     +0.27   95 edges  not run 6.41 mm2 die      5 pins over slew, 222 added
   H6    h6_handoff              hand-off views                                                                views of C4, pins as 1.0
   R11   r11_signoff             GDS, sign-off  +0.085    0.00     +0.056  95 edges  0       6.41 mm2 die      1.2 PASS, 1.3 OPEN on slew
   V4    v4_release.txt          release run    +0.085    0.00     +0.056  95 edges  0       6.41 mm2 die      SIGNOFF FAIL with --release
   B2    b2_row_starts           RTL bench                                                                     rate held at row starts
   K3    k3_shift_entry          RTL bench                                                                     port check across shift
   L1    l1_layout               GDS (trials)   +0.276    0.00     +0.110  3 edges   not run 6.41 mm2 die      leaves moved back, seed 3
   R12   r12_signoff             GDS, sign-off  +0.276    0.00     +0.110  3 edges   0       6.41 mm2 die      SIGNOFF PASS, release 1.4
   H7    h7_handoff              hand-off views                                                                arcs within 12.0 ps, pins as 1.0
   V5    v5_release.txt          release run    +0.276    0.00     +0.110  3 edges   0       6.41 mm2 die      SIGNOFF PASS with --release
   B3    b3_rate_envelope        RTL bench                                                                     124 runs as the envelope says
   A1    a1_start_refusal        RTL bench                                                                     refused to 3, taken from 5
   ===== ======================= ============== ========= ======== ======= ========= ======= ================= ============================

[1] The flow's own slack of the kept design at ss and ff (``make gate``), not
sign-off's.

[2] The flow's own slack at ss and ff through the ECO's new cells, on the
kit's maximum and minimum rules, not sign-off's. Overflow is that of the
ECO's own global route with the held wires counted.
