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
Release 1.3 adds CONFIDENCE bit 12, which gives a class 3 block (a failed
vector search) the fallback alone, as a functional ECO on release 1.2's
routed layout.

<img src="runs/final.png" width="480" alt="Routed layout of release 1.2">

## Targets and results

The table gives each target of the specification for release 1.2, the
figure measured and the run that made it (records under `runs/`, table in
`runs/runs.rst`). Layout and sign-off figures come from run R7, `make
signoff` with `--record` on a clean clone at commit `3dd8642`; its report
excerpt is `runs/r7_signoff.txt` and its record `runs/signoff.csv`. Runs R8
and R9 rebuilt the same layout from clean clones, each in one invocation of
`make signoff` with `--record`, and gave the same figures; run V3 is the
release run on the clone of run R9. Clock tree figures come from run T3. Figures that rest
on the SRAMs' typical-only timing and power views are estimates and are
marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), setup at ss, tt, ff | setup +0.104 ns at ss, +2.486 at tt, +3.113 at ff (func, registers and ports) | R7 |
| APB clock | 40 MHz, asynchronous | met in both modes, crossings listed and checked | R7 |
| Hold | 50 ps uncertainty, every corner and mode | +0.289 ns at ss, +0.118 at tt, +0.055 at ff (func and shift) | R7 |
| Paths through the SRAMs | met at ss, tt, ff | estimates: setup into the SRAM pins +5.114 ns at ss and +7.740 at ff, half-cycle read path +1.606 at ss and +3.113 at ff, hold into the SRAM pins +0.431 at ss, +0.233 at tt and +0.149 at ff | R7 |
| Scan shift | 25 MHz shift, 16 chains | setup +16.89 ns at ss, hold as func; every chain shifts at its length | R7, `make scan-shift` |
| Block rate | at most 18 cycles a block | 18.00 on the RTL and the final netlist, memory latency 0 to 75 | R7, `make netlist-bench` |
| Pixel rate | at least 297 Mpix/s | 376.9 Mpix/s (64 x 106 / 18.00) | R7 |
| Latency | exactly 29 cycles | 29..29 in every frame, RTL and final netlist | R7, `make netlist-bench` |
| Size | about 80,000 instances and fourteen 256x32 macros | 47,441 synthesized cells with the 14 macros; 62,109 placed cells without fill and taps. Four lanes are the top of the accepted range, and the planned count was an estimate; nothing is padded (specification, section 7.1) | R7 |
| Outline | frozen die 3194.92 x 2005.60 um, under 7 mm2 | die 6,407,731.6 um2, core ratio 1.60, goal die_area_um2 met; pins and supply pins equal to release 1.0's | R7, H4 |
| Start utilization | 58%, macros and halos counted | 57.97% at the floorplan, 56.3% placed at sign-off | R7 |
| Signal layers | met1 to met4, met5 for power | 4.55 m of wire on met1 to met4, none on met5 | R7 |
| Routing | no router violation, antennas repaired | 0 router violations, 0 antenna violations | R7 |
| DRC, LVS | clean | 0 markers (sky130A_mr deck), LVS clean | R7 |
| Static IR drop | within 3% per rail, 3.5 mW per macro | 0.76% (13.6 mV) at sign-off, an estimate on the SRAMs' typical view; own check VDD 1.49%, VSS 1.13% | R7, `make ir-report` |
| Clock tree | SRAM pins with their staging flops; skew 0.28 ns | SRAM pins within the flops' range; skew 0.246 ns at ss, 0.176 at tt, 0.133 at ff; insertion 3.67 to 3.91 ns at ss, no later than release 1.0's 3.96; clock-pin slew 137 ps at tt (sign-off) | R7, T3, `make clock-sinks` |
| Hold repair | fewer than 3,000 hold buffers | 1,025 | T3, R7 |
| SRAM port rule | every bench run, on the RTL and netlists | port-control model bound to every macro; bad gates caught (`make sram-ports`); every port closed by the core reset after scan shift on the final netlist (`make scan-reset`) | K1, K2, R7 |
| Clock power | at most 35 mW on the sign-off workload at tt | 40.8 mW, listed open (42.2 mW in release 1.1) | T3, `make clock-power` |
| Power | at most 240 mW on the sign-off workload at tt | 223.98 mW, 89.2 mW of it in the macros and 40.2 mW in the clock network at sign-off (245.9 mW in release 1.1); estimates on the SRAMs' typical view | E1, R7 |
| Bench | every run passes on the RTL and the final netlist | 12 of 12 on the RTL, all 12 again on the final netlist (gatesim) | R7 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | R7 |
| Mutants | 26 of 30 and 14 of 20 caught | 100% and 95% caught (listed in `doc/verification.rst`) | R7 |
| Equivalence | final netlist equals the RTL | proved (`make equiv-final`) and passed at sign-off (equiv, rtl) | R7 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed; SIGNOFF PASS with `--release`, 30 checks (the record check added) | R7, R8, R9, V3 |

The placed count fell from release 1.1's 62,937 as the hold buffers fell
from 1,549 to 1,025 and the delay cells on routed leaves from 544 to
193 (run T3).

## Releases

Each release is named by the commit whose `make gds` (for 1.3, `make eco`)
builds its layout and the commit that holds its records. A release is rebuilt by checking out its
records commit and running `make signoff`, which builds the layout again
from the RTL and signs it off; the flow is deterministic, so the final DEF
and netlist come out the same.

| Release | Layout | Records | Sign-off | Clock power | Total power | clk skew ss / tt / ff | clk insertion ss | Hold buffers |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `2c5b41e` | `318c67b` | R4, V1: SIGNOFF PASS, 29 checks with `--release` | 58.5 mW | 262.0 mW | 0.315 / 0.174 / 0.117 ns | 3.64 to 3.96 ns | 1,324 |
| 1.1 | `5bc7cac` | `100b61e` | R5: SIGNOFF OPEN, 28 checks passed, the power goal open; V2: SIGNOFF FAIL with `--release` | 42.2 mW | 245.9 mW | 0.252 / 0.156 / 0.110 ns | 3.59 to 3.84 ns | 1,549 |
| 1.2 | `3dd8642` | `3c510d0`, `c14cc90` | R7, R8, R9: SIGNOFF PASS, 29 checks; V3: SIGNOFF PASS with `--release`, 30 checks; R10, R11: SIGNOFF PASS again | 40.8 mW | 224.0 mW | 0.246 / 0.176 / 0.133 ns | 3.67 to 3.91 ns | 1,025 |
| 1.3 (not signed off) | `ceaad37` (`make eco`) | this commit | R11: SIGNOFF OPEN, 29 checks passed, slew open (5 pins, 1.046 ns); V4: SIGNOFF FAIL with `--release`, 30 checks passed, the same miss; R10 (run C3's layout): SIGNOFF FAIL | not measured | 224.1 mW | 0.259 / 0.185 / 0.138 ns | 3.67 to 3.93 ns | 0 added |

Release 1.2 is the layout of commit `3dd8642`. Each SRAM port's clock is
gated in the bank wrapper on the port's select, the select's copy from the
cycle before and the core reset (specification, section 5.5), which cuts
the SRAMs' power from 106.8 to 89.2 mW, as run E1 predicted (89.4 mW). A
port-control model of the macro checks the macro's port rule in every bench
run (run K1). The port gates stand at the SRAM clock pins in place of their
leaf buffers, the signal pins are placed from release 1.0's abstract, so
the abstract is still pin for pin that of 1.0 (run H4), and the clk tree
stays earlier than release 1.0's (run T3). `make signoff` from a clean clone
with `--record` (run R7) passes every own check and ends in **SIGNOFF
PASS** with 29 checks passed, so release 1.2 is signed off at its targets.
Only the project's own clock power target (40.8 mW against 35 mW) stays
open in `signoff/pending`. `make signoff SIGNOFF_ARGS=--record` as one
invocation on a clean clone at commit `06dd02c` (run R9) passed every own
check, the core reset after scan shift among them, and exited with status
0, and the release run (`signoff run signoff/mci.toml --release`) on the
same clone passed as well (run V3).

Release 1.3 is release 1.2's routed layout changed by the functional ECO
of `eco/class3/` (specification, section 7.6, run C4). `make gds` still
builds release 1.2's layout bit for bit, and `make eco` builds release 1.3
from it: the patch is applied to a copy under `build/eco/class3/src`, which
the same synthesis script synthesizes, and the ECO's steps copy the changed
registers' cones into release 1.2's database, take each cone input from the
nearest net of its signal's buffer tree, route only the changed nets beside
release 1.2's wires and repair the new cells with every start cell locked.
`make signoff` signs off both layouts, release 1.2 with `signoff/mci.toml`
and release 1.3 with `signoff/mci_eco1.toml`.

The table gives release 1.3's figures against release 1.2's. Run C4 is the
ECO layout, run R11 its sign-off from a clean clone (which rebuilt run C4's
final DEF byte for byte), run H6 its hand-off views and run V4 its release
run, which fails on the same open item.

| Figure | Release 1.2 | Release 1.3 | Target | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (29 checks passed): slew over its limit on two ECO nets, listed open | SIGNOFF PASS | R11 |
| Setup, hold | +0.104, +0.055 ns | +0.085, +0.056 ns | at least 0 | R11 |
| Slew, load | met | 5 pins over 1 ns at ss (worst 1.046 ns) on two ECO nets, none over a load limit | within limits | R11 |
| Start cells moved, resized | | 0, 0 | 0, 0 | R11 (frozen check) |
| Cells added, removed | | 222, 65 | at most 340, 65 | R11 |
| Nets rerouted | | 421 (347 changed nets, the 70 nets of the removed gates, 4 neighbours, no clock net) | at most 545 | R11, C4 |
| clk skew ss / tt / ff | 0.246 / 0.176 / 0.133 ns | 0.259 / 0.185 / 0.138 ns | at most 0.28 | R11, `make eco-clock-skew` |
| clk insertion at ss | 3.668 to 3.914 ns | 3.669 to 3.929 ns | no later than 3.959 | R11 |
| Latency, block rate | 29, 18.00 | 29, 18.00 on the patched RTL and the ECO netlist | unchanged | R11, `make eco-netlist-bench` |
| Equivalence | proved | ECO netlist equal to the patched RTL (own proofs and sign-off equiv, rtl) | proved | R11 |
| DRC, LVS, router | 0, clean, 0 | 0, clean, 0 | clean | R11 |
| IR drop (own, activity 0.1) | 1.49% / 1.13% | 1.49% / 1.13% | 3% | R11 |
| Power, IR drop at sign-off | 223.98 mW, 0.76% | 224.08 mW, 0.76% (13.6 mV), estimates on the SRAMs' typical view | at most 240 mW, 3% | R11 |
| Pins | PINS MATCH | PINS MATCH against release 1.0 | unchanged | H6 |
| Mutants of the patch's lines | | 9 of 9 caught | every one | R11 |

Release 1.3 is not signed off. After its last repair, the ECO's last route,
beside release 1.2's held wires, detoured two of its own nets in the
register file, and 5 pins stay over the slew limit at ss by at most 46 ps;
they stand open in `signoff/pending` with their figure. Run C4 gives the
cause and nine attempts that were not kept, run C3 the first layout (53
pins over). Release 1.2 stays the signed-off layout.


Release 1.1 (runs R5 and V2) missed the total power goal, and release 1.0
(run R4) the clk skew at ss. Chip integration takes the views of `make
handoff` and the rules of `doc/integration.rst`. The clock tree's picture
is in `runs/t2_clock_power.rst`. The RTL and the outline are frozen
(specification section 7.5): any later RTL change needs a reason from a
report, a review finding or a failing test, and the specification lists
each one.

## Use

The test command is `make ci`. It runs the model tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
SRAM port check on the RTL and on two bad port gates, the flow
at full size through detailed routing and GDS, the floorplan check, the
early sign-off on the placed design, the gate on the final layout against
`signoff/pending` (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply, an unrouted net, or a
router violation or negative slack that the open items do not list fails
it), the scan shift, the core reset after scan shift with the SRAM port
check, the clock skew and IR checks, the bench on the final
netlist, the own checks on broken inputs, and the proof of the final netlist
against the RTL. For release 1.3 it applies the patch and runs the patched
copy's model tests and `signoff run signoff/mci_eco1.toml --only
lock,design,bench` (`make eco-model-test eco-function`). The ECO's layout,
its own checks, its equivalence and its sign-off run in `make signoff`, not
in CI. A clock skew miss that `signoff/pending` lists is reported and not
counted here.

The early sign-off (`make signoff-early`) runs `signoff run --early` on
`build/flow/6_detail_place.def`, which judges the lock, the constraints and
the taps in the func and shift modes. Its best verdict is SIGNOFF PARTIAL,
and CI fails on any other verdict or when either mode was not judged. From
a clean clone `make ci` took 33.1 minutes on this machine at commit
`bbf76ca`, with the whole sign-off run R10 going on beside it (31.6 minutes
at `06dd02c` beside run R9).

The whole sign-off is `make signoff`. It builds release 1.2 to GDS and
release 1.3's ECO from it, then runs the project's own checks on both
layouts, and last the sign-off command whole on each, `signoff run
signoff/mci.toml --out build/signoff-make/whole` and then `signoff run
signoff/mci_eco1.toml --out build/signoff-make/eco1`. The own checks are the
scan shift, the core reset after scan shift, the four-state reset check, the
clock skew at each corner without the open items (`make clock-skew`), the IR
check, the floorplan check and the bench on the final netlist, and for the
ECO the same on its layout (`make eco-scan-shift` and so on, the four-state
check on the ECO netlist), its equivalence with the patched RTL (`make
eco-equiv`) and mutants of the patch's own lines (`make eco-mutants`). Every part runs even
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
| `make bench` | every bench run on the RTL in Verilator, without the sign-off command and without the SRAM port check |
| `make sram-ports` | the bench with the SRAM port-control model on the RTL, and on two bad port gates that it must catch |
| `make netlist-bench` | latency and block rate over every phase and the vector corners, on the RTL and the final netlist |
| `make scan-shift` | a pattern through each of the 16 chains of the final netlist |
| `make scan-reset` | scan shift, then the core reset and idle cycles on the final netlist, with the SRAM port check on every macro |
| `make clock-sinks`, `make ir-report` | clock skew and insertion delay at each corner, static drop of each rail |
| `make clock-power` | clock network power at tt by cell class, on the last whole sign-off run's workload activity |
| `make xcheck` | four-state check of the control outputs around each reset |
| `make equiv-synth`, `make equiv-final` | synthesized netlist against the RTL, then the final netlist against the synthesized one |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make test-checks` | the project's own checks on good and broken inputs |
| `make signoff-early` | lock, constraints and taps of the placed design in both modes, verdict SIGNOFF PARTIAL |
| `make clock-skew` | clock skew at each corner against its target, with no open item excusing a miss |
| `make eco` | release 1.3: the patched copy, its synthesis and the ECO's layout steps on release 1.2's database, `build/eco/class3/flow/final.{def,v,spef,sdc,gds}` |
| `make eco-changes`, `make eco-overflow` | cells and nets of the ECO against release 1.2's layout; global-route overflow of both layouts at the flow's settings |
| `make eco-handoff` | the hand-off views of release 1.3 in `build/eco/class3/handoff`, with the pins against release 1.0's |
| `make eco-frozen-except` | the frozen check's exceptions of the ECO layout into `eco/class3/frozen_except.toml` |
| `make eco-incremental-route` | run C2's incremental route of the ECO, which moves neighbours, kept to repeat that run |
| `make signoff` | the own checks of both layouts, then the sign-off run of each, and a list of the parts that passed |
| `make signoff-own` | the own checks of `make signoff` without the sign-off runs |

Chip integration takes the block from `make handoff`. `doc/integration.rst` gives
the views, the outline and pins, the supplies, the clock insertion, the
resets and the interfaces, with the run behind each figure, and
`make handoff-check` renews the read-back on a new layout (run H3).

The project needs the `signoff` command, which is the sign-off of record; only
its SIGNOFF PASS signs the design off. `signoff run signoff/mci.toml` runs it
whole (40 minutes in run R9 with `-j 14`, about 65 minutes in run R8); what it does not pass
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
| `eco/class3/` | release 1.3: the patch, the changed registers, the ECO's layout steps, its design file and frozen-check exceptions, and the mutants of the patch's lines |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | kit set-up, one script per layout stage, GDS merge, hand-off views |
| `scripts/` | floorplan, start utilization, gate, clock, IR and early sign-off checks, the sign-off run |
| `tools/` | tool commands, hooks, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, their records and the sign-off excerpts |
