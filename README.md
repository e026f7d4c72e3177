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

![Routed layout](runs/final.png)

The design is routed at full size, with scan chains, clock trees and clean
detailed routing, and merged to GDS. `make signoff` from a clean checkout
(run R4, commit `2c5b41e`) ends in **SIGNOFF PASS**. Of the project's own
checks in that run, the clock skew check failed at ss, 0.315 ns against its
0.28 ns target, which `signoff/pending` lists after the three tree designs
of run T1. The floorplan check failed too, on a count of its own that took
the clock tree's leaves for start cells; corrected, it passes on the same
layout (`runs/r4_signoff.rst`). The design is therefore not signed off by
the project's own measure, though the sign-off command passes. The RTL and
the outline are frozen (specification section 7.5): any later RTL change
needs a reason from a report, a review finding or a failing test.

## Release 1.0

Release 1.0 is the layout of commit `2c5b41e`, signed off by the sign-off
command in run R4 and released with the records of the commit tagged
`v1.0`. Closed: function, timing in both modes at ss, tt and ff, the
outline and die area goal, routing, DRC, LVS, IR drop, hold repair, the
hand-off views and their read-back. Open: the project's own clk skew
target at ss (0.315 ns against 0.28 ns, cause in run T1), for which the
release run is no bar, since the sign-off command does not judge it: `signoff run --release` on the clean clone of run R4 ended in SIGNOFF PASS with 29 checks, the record check among them (run V1, `runs/v1_release.txt`, 65 minutes). Chip integration takes the views of `make handoff`
and the rules of `doc/integration.rst`.

The clock tree below shows the clock nets and cells of the final layout:
copies of the clock gates and leaf buffers amid their flops, and the tree
above them (run T1).

![Clock tree](runs/clock_tree.png)

## Targets and results

The table gives each target of the specification with the figure measured
and the run that made it (records under `runs/`, table in `runs/runs.rst`).
Layout and sign-off figures come from run R4, `make signoff
SIGNOFF_ARGS=--record` on a clean clone at commit `2c5b41e`; its report
excerpt is `runs/r4_signoff.txt` and its record row `runs/signoff.csv`.
Figures that rest on the SRAMs' typical-only timing view are estimates and
are marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), setup at ss, tt, ff | setup +0.459 ns at ss, +2.505 at tt, +3.225 at ff (func, registers and ports) | R4 |
| APB clock | 40 MHz, asynchronous | met in both modes, crossings listed and checked | R4 |
| Hold | 50 ps uncertainty, every corner and mode | +0.541 ns at ss, +0.241 at tt, +0.125 at ff (registers and ports, func and shift) | R4 |
| Paths through the SRAMs | met at ss, tt, ff | estimates: setup into the SRAM pins +4.641 ns at ss and +7.576 at ff, half-cycle read path +2.049 at ss and +3.245 at ff, hold into the SRAM pins +0.440 at ss, +0.223 at tt and +0.145 at ff | R4 |
| Scan shift | 25 MHz shift, 16 chains | setup +17.33 ns at ss (an SRAM read path, estimate), hold as func; every chain shifts at its length | R4, `make scan-shift` |
| Block rate | at most 18 cycles a block | 18.00 on the RTL and the final netlist, memory latency 0 to 75 | R4, `make netlist-bench` |
| Pixel rate | at least 297 Mpix/s | 376.9 Mpix/s (64 x 106 / 18.00) | R4 |
| Latency | exactly 29 cycles | 29..29 in every frame, RTL and final netlist | R4, `make netlist-bench` |
| Size | about 80,000 instances and fourteen 256x32 macros | 47,483 synthesized cells with the 14 macros; 65,420 placed cells without fill and taps. Four lanes are the top of the accepted range, and the planned count was an estimate; nothing is padded (specification, section 7.1) | S1, R4 |
| Outline | frozen die 3194.92 x 2005.60 um, under 7 mm2 | die 6,407,731.6 um2, core ratio 1.60, goal die_area_um2 met | R4, `make check-floorplan` |
| Start utilization | 58%, macros and halos counted | 57.97% at the floorplan, 57.3% placed at sign-off | R4 |
| Signal layers | met1 to met4, met5 for power | 4.54 m of wire on met1 to met4, none on met5 | R4 |
| Routing | no router violation, antennas repaired | 0 router violations, 0 antenna violations, no global-routing edge beyond its tracks | R4 |
| DRC, LVS | clean | 0 markers (sky130A_mr deck), LVS clean | R4 |
| Static IR drop | within 3% per rail, 3.5 mW per macro | 0.86% (15.5 mV) at sign-off; own check VDD 1.43%, VSS 1.11% | R4, `make ir-report` |
| Clock tree | SRAM pins with their staging flops; skew 0.28 ns | SRAM pins within the flops' range; skew 0.315 ns at ss (listed open), 0.174 at tt, 0.117 at ff; insertion 3.64 to 3.96 ns at ss; clock-pin slew 115 ps at tt | R4, T1, `make clock-sinks` |
| Hold repair | fewer than 3,000 hold buffers | 1,324 (11,593 in run R3) | T1, R4 |
| Power | recorded | 262.0 mW on the sign-off workload at tt, 106.8 mW of it in the macros and 58.5 mW in the clock network (R3: 232.0 and 28.4) | R4 |
| Bench | every run passes on the RTL and the final netlist | 12 of 12 on the RTL, all 12 again on the final netlist (gatesim) | R4 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | R4 |
| Mutants | 26 of 30 and 14 of 20 caught | 100% and 95% caught, 1 survivor of 50 (listed in `doc/verification.rst`) | R4 |
| Equivalence | final netlist equals the RTL | proved (`make equiv-final`) and passed at sign-off (equiv, rtl) | R4 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | R4 |

The synthesized count is that of every synthesis of the frozen RTL. The placed count fell from run R3's 72,072 to 65,420: 4,726
gate copies, 564 leaf buffers and 927 delay cells came in, and 10,269 hold
buffers and 3,083 of the tree builder's buffers went out.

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
a clean clone `make ci` took 38.5 minutes on this machine at commit
`1fb3605`, with a whole sign-off run going on beside it, about 4 minutes of
it in the early sign-off.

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
`make signoff-own` runs the own checks alone. Note that the ss skew miss
that `signoff/pending` lists fails `make clock-skew`, and with it
`make signoff`, until the clock tree meets its target.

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
`make handoff-check` renews the read-back on a new layout (run H1).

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
