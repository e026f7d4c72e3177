# mci: motion-compensated picture interpolator

`mci` makes the in-between pictures of a 1080p 120 Hz frame-rate converter.
For every 8x8 block it scales the block's motion vector by the frame phase,
fetches the previous and the next frame at eighth-pixel positions, blends them
by phase, takes covered areas from the previous frame and uncovered areas from
the next, and falls back to a cascaded median where the vector's confidence is
low, or for a block whose vector search failed while CONFIDENCE bit 12 is set.
It reads both frames over a 256-bit AXI4 port into two frame windows of six
256x32 SRAM banks each, takes vectors from the motion estimator on a
valid/ready link, and streams four 4:2:2 pixels a cycle over AXI4-Stream. It is
one flat block on sky130hd with a 106 MHz core clock and a 40 MHz APB clock.
Release 1.4 keeps a block every 18 cycles at tile-row starts and carries the
class 3 fallback of release 1.3 in its RTL, in a layout built whole.

<img src="runs/final.png" width="480" alt="Routed layout of release 1.4">

## Targets and results

The table gives each target of the specification for release 1.4, the
figure measured and the run that made it (records under `runs/`, table in
`runs/runs.rst`). Layout and sign-off figures come from run R12, `make
signoff` with `--record` on a clean clone at commit `f772ad7`; its report
excerpt is `runs/r12_signoff.txt` and its record `runs/signoff.csv`. Run V5
is the release run on the same clone. Figures that rest on the SRAMs'
typical-only timing and power views are estimates and are marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), setup at ss, tt, ff | setup +0.309 ns at ss, +2.460 at tt, +3.230 at ff (func, registers and ports); reset recovery +0.276 ns at ss | R12 |
| APB clock | 40 MHz, asynchronous | met in both modes, crossings listed and checked | R12 |
| Hold | 50 ps uncertainty, every corner and mode | +0.459 ns at ss, +0.242 at tt, +0.131 at ff (func and shift); reset removal +0.110 ns at ff | R12 |
| Paths through the SRAMs | met at ss, tt, ff | estimates: setup into the SRAM pins +4.735 ns at ss and +7.637 at ff, half-cycle read path +2.082 at ss and +3.247 at ff, hold into the SRAM pins +0.459 at ss, +0.242 at tt and +0.158 at ff | R12 |
| Scan shift | 25 MHz shift, 16 chains | setup +17.37 ns at ss, hold as func; every chain shifts at its length | R12, `make scan-shift` |
| Block rate | at most 18 cycles a block | held at memory latencies from 1 to 75 cycles in pictures of five tiles or more or of at most three tile rows, and from 1 to 52 in every picture (specification, section 4.5); taller pictures of one to four tiles can fall behind above 52, and 12 of them at 75 are listed misses of the rate sweep. The bench's runs read 18 cycles at most in every frame on the RTL and the final netlist | R12, B2, B3, `make netlist-bench`, `make rate-sweep`, `make rate-envelope` |
| Pixel rate | at least 297 Mpix/s | 376.9 Mpix/s (64 x 106 / 18) | R12 |
| Latency | exactly 29 cycles | 29..29 in every frame, RTL and final netlist | R12, `make netlist-bench` |
| Size | about 80,000 instances and fourteen 256x32 macros | 47,753 synthesized cells with the 14 macros; 62,223 placed cells without fill and taps. Four lanes are the top of the accepted range, and the planned count was an estimate; nothing is padded (specification, section 7.1) | R12 |
| Outline | frozen die 3194.92 x 2005.60 um, under 7 mm2 | die 6,407,731.6 um2, core ratio 1.60, goal die_area_um2 met; pins and supply pins equal to release 1.0's | R12, H7 |
| Start utilization | 58%, macros and halos counted | 58.01% at the floorplan, 56.3% placed at sign-off | R12 |
| Signal layers | met1 to met4, met5 for power | 4.35 m of wire on met1 to met4, none on met5 | R12 |
| Routing | no router violation, antennas repaired | 0 router violations, 0 antenna violations, 3 global-routing edges short | R12, L1 |
| DRC, LVS | clean | 0 markers (sky130A_mr deck), LVS clean | R12 |
| Static IR drop | within 3% per rail, 3.5 mW per macro | 0.75% (13.6 mV) at sign-off, an estimate on the SRAMs' typical view; own check VDD 1.50%, VSS 1.14% | R12, `make ir-report` |
| Clock tree | SRAM pins with their staging flops; skew 0.28 ns | SRAM pins within the flops' range; skew 0.234 ns at ss, 0.159 at tt, 0.114 at ff; insertion 3.50 to 3.74 ns at ss, no later than release 1.0's 3.96; clock-pin slew 125 ps at tt (sign-off) | R12, L1, `make clock-sinks` |
| Hold repair | fewer than 3,000 hold buffers | 1,168 | R12 |
| SRAM port rule | every bench run, on the RTL and netlists | port-control model bound to every macro; bad gates caught (`make sram-ports`); a frame entered into scan shift and reset passes (`make sram-ports-shift`); every port closed by the core reset after scan shift on the final netlist (`make scan-reset`) | K1, K2, K3, R12 |
| Clock power | at most 35 mW on the sign-off workload at tt | 39.9 mW, listed open (40.8 mW in release 1.2) | R12, `make clock-power` |
| Power | at most 240 mW on the sign-off workload at tt | 224.6 mW, 89.3 mW of it in the macros and 39.3 mW in the clock network at sign-off; estimates on the SRAMs' typical view | R12 |
| Bench | every run passes on the RTL and the final netlist | 12 of 12 on the RTL, all 12 again on the synthesized and final netlists (gatesim, 24 of 24); the class 3 runs 5 of 5 on the RTL (`make class3-bench`) | R12 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | R12 |
| Mutants | 26 of 30 and 14 of 20 caught | 100% and 95% caught (listed in `doc/verification.rst`) | R12 |
| Equivalence | final netlist equals the RTL | passed at sign-off (equiv, rtl) and proved in CI (`make equiv-final`) | R12 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed; SIGNOFF PASS with `--release`, 30 checks (the record check added) | R12, V5 |

## Releases

Each release is named by the commit whose `make gds` (for 1.3, `make eco`)
builds its layout and the commit that holds its records. A release is
rebuilt by checking out its records commit and running `make signoff`,
which builds the layout again from the RTL and signs it off; the flow is
deterministic, so the final DEF and netlist come out the same.

| Release | Layout | Records | Sign-off | Clock power | Total power | clk skew ss / tt / ff | clk insertion ss | Hold buffers |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `2c5b41e` | `318c67b` | R4, V1: SIGNOFF PASS, 29 checks with `--release` | 58.5 mW | 262.0 mW | 0.315 / 0.174 / 0.117 ns | 3.64 to 3.96 ns | 1,324 |
| 1.1 | `5bc7cac` | `100b61e` | R5: SIGNOFF OPEN, 28 checks passed, the power goal open; V2: SIGNOFF FAIL with `--release` | 42.2 mW | 245.9 mW | 0.252 / 0.156 / 0.110 ns | 3.59 to 3.84 ns | 1,549 |
| 1.2 | `3dd8642` | `3c510d0`, `c14cc90` | R7, R8, R9, R10, R11: SIGNOFF PASS, 29 checks; V3: SIGNOFF PASS with `--release`, 30 checks | 40.8 mW | 224.0 mW | 0.246 / 0.176 / 0.133 ns | 3.67 to 3.91 ns | 1,025 |
| 1.3 (not signed off) | `ceaad37` (`make eco`) | `d656172` | R11: SIGNOFF OPEN, 29 checks passed, slew open (5 pins, 1.046 ns); V4: SIGNOFF FAIL with `--release` | not measured | 224.1 mW | 0.259 / 0.185 / 0.138 ns | 3.67 to 3.93 ns | 0 added |
| 1.4 | `f772ad7` | this commit | R12: SIGNOFF PASS, 29 checks; V5: SIGNOFF PASS with `--release`, 30 checks | 39.9 mW | 224.6 mW | 0.234 / 0.159 / 0.114 ns | 3.50 to 3.74 ns | 1,168 |

Release 1.4 is a new layout of the RTL in the frozen outline, with release
1.0's pins (run H7, `PINS MATCH`). Its fetch keeps a block every 18 cycles
at tile-row starts, where releases 1.2 and 1.3 let the first block of a tile
row start 19 cycles after the one before at a memory latency of 75 (43 with
a 4 KB split, 48 in a picture one tile wide). Blocks 0 to 3 of a tile wait
only for the groups they can read, the frame's first block waits for six
groups, groups are released by their last reading line, and a burst's place
is reused as its last beat arrives (specification, sections 4.2, 4.3 and
4.5, run B2). The AXI traffic keeps its limits of 48 bursts of one or two
beats. The RTL also holds CLASS3_FALLBACK (specification, section 2.5),
which release 1.3 added by a functional ECO, so every mask is new. `make
signoff` from a clean clone with `--record` (run R12) passes every own check
and ends in **SIGNOFF PASS** with 29 checks, so release 1.4 is signed off at
its targets. Only the project's own clock power target (39.9 mW against 35
mW) stays open in `signoff/pending`.

Release 1.3 was release 1.2's routed layout changed by the functional ECO
of `eco/class3/`. It was not signed off, since 5 pins of the ECO's own nets
stayed over the slew limit at ss by at most 46 ps (runs C4, R11, V4). Its
patch, layout scripts, design file and `signoff/mci_eco1.toml` stay in the
tree outside the build and CI; `make eco` builds it at commit `d656172`.
Release 1.1 (runs R5 and V2) missed the total power goal, and release 1.0
(run R4) the clk skew at ss. Chip integration takes the views of `make
handoff` and the rules of `doc/integration.rst`. The RTL and the outline
are frozen (specification section 7.5): any later RTL change needs a reason
from a report, a review finding or a failing test, and the specification
lists each one.

## Use

The test command is `make ci`. It runs the model tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the SRAM
port check on the RTL, on two bad port gates and across the entry into scan
shift, the rate sweep at a memory latency of 75 cycles with its listed
misses, the runs at the edges of the block rate's envelope, the
configuration writes after START, the class 3 runs of the patched testbench,
the flow at full size through detailed routing and GDS, the floorplan check,
the early sign-off on the placed design, the gate on the final layout
against `signoff/pending` (an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply, an unrouted net,
or a router violation or negative slack that the open items do not list
fails it), the scan shift, the core reset after scan shift with the SRAM
port check, the clock skew and IR checks, the bench on the final netlist,
the own checks on broken inputs, and the proof of the final netlist against
the RTL. A clock skew miss that `signoff/pending` lists is reported and not
counted here.

The early sign-off (`make signoff-early`) runs `signoff run --early` on
`build/flow/6_detail_place.def`, which judges the lock, the constraints and
the taps in the func and shift modes. Its best verdict is SIGNOFF PARTIAL,
and CI fails on any other verdict or when either mode was not judged. From
a clean clone `.ci/run` took 27.1 minutes on this machine at commit
`4102679`.

The whole sign-off is `make signoff`. It builds the layout to GDS, runs the
project's own checks on it, and last the sign-off command whole, `signoff
run signoff/mci.toml --out build/signoff-make/whole`. The own checks are the
SRAM port check across the entry into shift, the rate sweep, the class 3
runs, the scan shift, the core reset after scan shift, the four-state reset
check, the clock skew at each corner without the open items (`make
clock-skew`), the IR check, the floorplan check and the bench on the final
netlist. Every part runs even when an earlier one fails, and the last lines
list the parts that passed and those that failed. The target fails when any
part fails, and the sign-off run passes only with SIGNOFF PASS.
`SIGNOFF_ARGS` hands options to the sign-off command (`make signoff
SIGNOFF_ARGS=--record` or `--release`). `make signoff-own` runs the own
checks alone. A skew miss at any corner fails `make clock-skew`, and with it
`make signoff`, whatever `signoff/pending` lists. From a clean clone `make
signoff SIGNOFF_ARGS="--record -j 14"` took 40.4 minutes at commit
`f772ad7` (run R12).

| Target | Result |
|---|---|
| `make kit` | run-time kit lists without the withdrawn 512x32 SRAM, SRAM views for the flow |
| `make synth` | `build/synth/mci.v` |
| `make place` | `build/flow/6_detail_place.def` and its database |
| `make gds` | clock trees, routing, routed repair, fill, `build/flow/final.{def,v,spef,sdc,gds}` |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, shift-mode Liberty at ss and ff, netlist and the SDC of each mode in `build/handoff`, checked against the GDS and DEF and against release 1.0's pins |
| `make handoff-pins` | outline, pins and supply pins of `build/handoff/mci.lef` against release 1.0's list, `doc/abstract_pins_1.0.txt` |
| `make handoff-check` | the views, then each model in a wrapper top against flat timing of the block in its mode |
| `make gate` | the final layout against the open items, in both modes |
| `make bench` | every bench run on the RTL in Verilator, without the sign-off command and without the SRAM port check |
| `make sram-ports` | the bench with the SRAM port-control model on the RTL, and on two bad port gates that it must catch |
| `make sram-ports-shift` | a frame entered into scan shift at the functional clock, shifted at 40 ns and reset, with the port check on every macro, and a held clock it must report |
| `make rate-sweep` | the workload run at memory latency 75 on 132 picture shapes, against the misses in `tests/rate/misses.txt` |
| `make rate-envelope` | the workload run on the pictures and latencies of `tests/rate/envelope.txt`, each of which must hold the block rate or slip as the table says |
| `make start-refusal` | configuration writes completing 2 to 8 `pclk` cycles after START, over 48 phases of the clocks, against the refusal of the port description |
| `make class3-bench` | the testbench with the class 3 runs of `tests/class3/mci_tb.patch`, on the RTL |
| `make netlist-bench` | latency and the longest interval between block starts over every phase and the vector corners, on the RTL and the final netlist |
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
| `make signoff` | the own checks of the layout, then the sign-off run, and a list of the parts that passed |
| `make signoff-own` | the own checks of `make signoff` without the sign-off run |

Chip integration takes the block from `make handoff`. `doc/integration.rst` gives
the views, the outline and pins, the supplies, the clock insertion, the
resets and the interfaces, with the run behind each figure, and
`make handoff-check` renews the read-back on a new layout (run H7).

The project needs the `signoff` command, which is the sign-off of record; only
its SIGNOFF PASS signs the design off. `signoff run signoff/mci.toml` runs it
whole (about 35 minutes of run R12 with `-j 14`); what it does not pass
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
| `tests/` | model tests, generated cases, the hand-off checks' small cases (`cases/abstract`, `cases/abstract_pins`, `cases/readback`), the four-state check, scan shift, netlist bench, rate sweep and envelope, refusal after START, class 3 runs, SRAM port checks, own checks' bad inputs |
| `eco/class3/` | release 1.3, outside the build: the patch, the changed registers, the ECO's layout steps, its design file and frozen-check exceptions, and the mutants of the patch's lines, which run at commit `d656172` |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | kit set-up, one script per layout stage, GDS merge, hand-off views |
| `scripts/` | floorplan, start utilization, gate, clock, IR and early sign-off checks, the sign-off run |
| `tools/` | tool commands, hooks, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, their records and the sign-off excerpts |
