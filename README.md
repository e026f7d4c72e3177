# mci: motion-compensated picture interpolator

`mci` makes the in-between pictures of a 1080p 120 Hz frame-rate converter.
For every 8x8 block it scales the block's motion vector by the frame phase,
fetches the previous and the next frame at eighth-pixel positions, blends them
by phase, takes covered areas from the previous frame and uncovered areas from
the next, and falls back to a cascaded median where the vector's confidence is
low. It reads both frames over a 256-bit AXI4 port into two frame windows of
six 256x32 SRAM banks each, takes vectors from the motion estimator on a
valid/ready link, and streams four 4:2:2 pixels a cycle over AXI4-Stream. It is
one flat block on sky130hd with a 106 MHz core clock and a 40 MHz APB clock.

<img src="runs/final.png" width="480" alt="Routed layout of release 1.1">

## Targets and results

The table gives each target of the specification for release 1.1, the
figure measured and the run that made it (records under `runs/`, table in
`runs/runs.rst`). Layout and sign-off figures come from run R5, `make
signoff SIGNOFF_ARGS=--record` on a clean clone at commit `5bc7cac`;
its report excerpt is `runs/r5_signoff.txt` and its record row
`runs/signoff.csv`. Clock tree figures come from run T2. Figures that rest
on the SRAMs' typical-only timing view are estimates and are marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), setup at ss, tt, ff | setup +0.598 ns at ss, +2.577 at tt, +3.242 at ff (func, registers and ports) | R5 |
| APB clock | 40 MHz, asynchronous | met in both modes, crossings listed and checked | R5 |
| Hold | 50 ps uncertainty, every corner and mode | +0.362 ns at ss, +0.147 at tt, +0.064 at ff (func and shift) | R5 |
| Paths through the SRAMs | met at ss, tt, ff | estimates: setup into the SRAM pins +4.529 ns at ss and +7.557 at ff, half-cycle read path +2.102 at ss and +3.245 at ff, hold into the SRAM pins +0.407 at ss, +0.207 at tt and +0.139 at ff | R5 |
| Scan shift | 25 MHz shift, 16 chains | setup +17.39 ns at ss (an SRAM read path, estimate), hold as func; every chain shifts at its length | R5, `make scan-shift` |
| Block rate | at most 18 cycles a block | 18.00 on the RTL and the final netlist, memory latency 0 to 75 | R5, `make netlist-bench` |
| Pixel rate | at least 297 Mpix/s | 376.9 Mpix/s (64 x 106 / 18.00) | R5 |
| Latency | exactly 29 cycles | 29..29 in every frame, RTL and final netlist | R5, `make netlist-bench` |
| Size | about 80,000 instances and fourteen 256x32 macros | 47,483 synthesized cells with the 14 macros; 62,937 placed cells without fill and taps. Four lanes are the top of the accepted range, and the planned count was an estimate; nothing is padded (specification, section 7.1) | S1, R5 |
| Outline | frozen die 3194.92 x 2005.60 um, under 7 mm2 | die 6,407,731.6 um2, core ratio 1.60, goal die_area_um2 met; pins and supply pins equal to release 1.0's | R5, H3 |
| Start utilization | 58%, macros and halos counted | 57.97% at the floorplan, 56.5% placed at sign-off | R5 |
| Signal layers | met1 to met4, met5 for power | 4.52 m of wire on met1 to met4, none on met5 | R5 |
| Routing | no router violation, antennas repaired | 0 router violations, 0 antenna violations, no global-routing edge beyond its tracks | R5 |
| DRC, LVS | clean | 0 markers (sky130A_mr deck), LVS clean | R5 |
| Static IR drop | within 3% per rail, 3.5 mW per macro | 0.77% (13.8 mV) at sign-off; own check VDD 1.33%, VSS 1.05% | R5, `make ir-report` |
| Clock tree | SRAM pins with their staging flops; skew 0.28 ns | SRAM pins within the flops' range; skew 0.252 ns at ss, 0.156 at tt, 0.110 at ff; insertion 3.59 to 3.84 ns at ss; clock-pin slew 128 ps at tt (sign-off) | R5, T2, `make clock-sinks` |
| Hold repair | fewer than 3,000 hold buffers | 1,549 | T2, R5 |
| Clock power | at most 35 mW on the sign-off workload at tt | 42.2 mW, listed open (58.5 mW in release 1.0) | T2, `make clock-power` |
| Power | at most 240 mW on the sign-off workload at tt | 245.9 mW, 106.8 mW of it in the macros and 41.7 mW in the clock network at sign-off; listed open (262.0 mW in release 1.0) | R5 |
| Bench | every run passes on the RTL and the final netlist | 12 of 12 on the RTL, all 12 again on the final netlist (gatesim) | R5 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | R5 |
| Mutants | 26 of 30 and 14 of 20 caught | 100% and 95% caught (listed in `doc/verification.rst`) | R5 |
| Equivalence | final netlist equals the RTL | proved (`make equiv-final`) and passed at sign-off (equiv, rtl) | R5 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: every check passes but the goals check, on the listed total power goal | R5 |

The synthesized count is that of every synthesis of the frozen RTL. The
placed count fell from release 1.0's 65,420 to 62,937 as 2,299 gate copies
and leaf buffers were merged into their neighbours and 383 delay cells
dropped out (run T2).

## Releases

Each release is named by the commit whose `make gds` builds its layout and
the commit that holds its records. A release is rebuilt by checking out its
records commit and running `make signoff`, which builds the layout again
from the RTL and signs it off; the flow is deterministic, so the final DEF
and netlist come out the same.

| Release | Layout | Records | Sign-off | Clock power | Total power | clk skew ss / tt / ff | clk insertion ss | Hold buffers |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `2c5b41e` | `318c67b` | R4, V1: SIGNOFF PASS, 29 checks with `--release` | 58.5 mW | 262.0 mW | 0.315 / 0.174 / 0.117 ns | 3.64 to 3.96 ns | 1,324 |
| 1.1 | `5bc7cac` | `100b61e` | R5: SIGNOFF OPEN, 28 checks passed, the power goal open; V2: SIGNOFF FAIL with `--release` | 42.2 mW | 245.9 mW | 0.252 / 0.156 / 0.110 ns | 3.59 to 3.84 ns | 1,549 |

Release 1.1 is the layout of commit `5bc7cac`: release 1.0's clock tree
with early leaves of each clock gate merged after the tree and the routed
leaves levelled by cell size (run T2). It takes 16.3 mW less clock power
than 1.0 and meets the clk skew target at every corner, with earlier
insertion, and its abstract is pin for pin that of 1.0 (run H3), so a chip
top placed against 1.0 takes it unchanged. `make signoff` from a clean clone
(run R5) passes every own check and ends in **SIGNOFF OPEN**: every check of
the sign-off command passes but the total power goal, 245.9 mW against
240 mW, which `signoff/pending` lists together with the own clock power
target (42.2 mW against 35 mW), after the three tree designs of run T2.
`signoff run signoff/mci.toml --release` on the same clone ended in SIGNOFF FAIL (29 checks passed, run V2, `runs/v2_release.txt`, 66 minutes), since a release run allows nothing open. The design is therefore not signed off at its 1.1 power targets. The
RTL and the outline are frozen (specification section 7.5): any later RTL
change needs a reason from a report, a review finding or a failing test.

Release 1.0 (run R4) met every target but the clk skew at ss, and took
262.0 mW. Chip integration takes the views of `make handoff` and the rules
of `doc/integration.rst`. The clock tree's picture and its designs are in
`runs/t2_clock_power.rst`.

## Use

The test command is `make ci`. It runs the model tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
at full size through detailed routing and GDS, the floorplan check, the
early sign-off on the placed design, the gate on the final layout against
`signoff/pending` (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply, an unrouted net, or a
router violation or negative slack that the open items do not list fails
it), the scan shift, clock skew and IR checks, the bench on the final
netlist, the own checks on broken inputs, and the proof of the final netlist
against the RTL. A clock skew miss that `signoff/pending` lists is reported
and not counted here.

The early sign-off (`make signoff-early`) runs `signoff run --early` on
`build/flow/6_detail_place.def`, which judges the lock, the constraints and
the taps in the func and shift modes. Its best verdict is SIGNOFF PARTIAL,
and CI fails on any other verdict or when either mode was not judged. From
a clean clone `make ci` took 34.9 minutes on this machine at commit
`5bc7cac`, with a whole sign-off run going on beside it.

The whole sign-off is `make signoff`. It builds the design to GDS, then runs
the project's own checks and last the sign-off command whole, with
`signoff run signoff/mci.toml --out build/signoff-make/whole`. The own checks
are the scan shift, the four-state reset check, the clock skew at each
corner without the open items (`make clock-skew`), the IR check, the
floorplan check and the bench on the final netlist. Every part runs even
when an earlier one fails, and the last lines list the parts that passed and
those that failed. The target fails when any part fails, and the sign-off
run passes only with SIGNOFF PASS. `SIGNOFF_ARGS` hands options to the
sign-off command (`make signoff SIGNOFF_ARGS=--record` or `--release`).
`make signoff-own` runs the own checks alone. A skew miss at any corner
fails `make clock-skew`, and with it `make signoff`, whatever
`signoff/pending` lists.

| Target | Result |
|---|---|
| `make kit` | run-time kit lists without the withdrawn 512x32 SRAM, SRAM views for the flow |
| `make synth` | `build/synth/mci.v` |
| `make place` | `build/flow/6_detail_place.def` and its database |
| `make gds` | clock trees, routing, ECO, fill, `build/flow/final.{def,v,spef,sdc,gds}` |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, shift-mode Liberty at ss and ff, netlist and the SDC of each mode in `build/handoff`, checked against the GDS and DEF and against release 1.0's pins |
| `make handoff-pins` | outline, pins and supply pins of `build/handoff/mci.lef` against release 1.0's list, `doc/abstract_pins_1.0.txt` |
| `make handoff-check` | the views, then each model in a wrapper top against flat timing of the block in its mode |
| `make gate` | the final layout against the open items, in both modes |
| `make bench` | every bench run on the RTL in Verilator, without the sign-off command |
| `make netlist-bench` | latency and block rate over every phase and the vector corners, on the RTL and the final netlist |
| `make scan-shift` | a pattern through each of the 16 chains of the final netlist |
| `make clock-sinks`, `make ir-report` | clock skew and insertion delay at each corner, static drop of each rail |
| `make clock-power` | clock network power at tt by cell class, on the last whole sign-off run's workload activity |
| `make xcheck` | four-state check of the control outputs around each reset |
| `make equiv-synth`, `make equiv-final` | synthesized netlist against the RTL, then the final netlist against the synthesized one |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make test-checks` | the project's own checks on good and broken inputs |
| `make signoff-early` | lock, constraints and taps of the placed design in both modes, verdict SIGNOFF PARTIAL |
| `make clock-skew` | clock skew at each corner against its target, with no open item excusing a miss |
| `make signoff` | the own checks, then the whole sign-off run, and a list of the parts that passed |
| `make signoff-own` | the own checks of `make signoff` without the sign-off run |

Chip integration takes the block from `make handoff`. `doc/integration.rst` gives
the views, the outline and pins, the supplies, the clock insertion, the
resets and the interfaces, with the run behind each figure, and
`make handoff-check` renews the read-back on a new layout (run H3).

The project needs the `signoff` command, which is the sign-off of record; only
its SIGNOFF PASS signs the design off. `signoff run signoff/mci.toml` runs it
whole (71 minutes in run R4, most of it in the DRC deck); what it does not pass
stands in `signoff/pending`. Synthesis, layout, four-state simulation and
equivalence run on the tools that `tools/README.rst` names; OpenROAD draws
the pictures, KLayout merges the GDS, Verilator runs the bench and Debian's
`imagemagick` scales the README's picture. `.ci/run` installs what CI needs.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, verification, rebank record, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | reference model and the generator of the bench cases in `tests/cases/` |
| `tb/` | self-checking bench and the quiet SRAM model |
| `tests/` | model tests, generated cases, the hand-off checks' small cases (`cases/abstract`, `cases/abstract_pins`, `cases/readback`), the four-state check, scan shift, netlist bench, own checks' bad inputs |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | kit set-up, one script per layout stage, GDS merge, hand-off views |
| `scripts/` | floorplan, start utilization, gate, clock, IR and early sign-off checks, the sign-off run |
| `tools/` | tool commands, hooks, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, their records and the sign-off excerpts |
