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

![Placed layout](runs/placed.png)

The design is **not signed off**. It is placed at full size with setup met
before the clock tree; clock tree, routing, GDS and the whole sign-off run come
next.

## Targets and results

The table gives each target of the specification with the figure measured
so far and the run that made it (records under `runs/`, table in
`runs/runs.rst`). RTL figures come from the bench on the RTL of this
release, layout figures from the flow at commit `9418a96`, whose RTL, constraints
and flow this release keeps unchanged; `make place` repeats them exactly.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), setup at ss 1.60 V 100 C | WNS +0.69 ns, TNS 0 after placement, ideal clocks | P1 |
| APB clock | 40 MHz, asynchronous | included in P1, no violation | P1 |
| Hold | 50 ps uncertainty, ss and ff | +0.10 ns at ss, ideal clocks; ff not run | P1 |
| Block rate | at most 18 cycles a block | 18.00 at memory latency 0, 16, 40, 64, 75 | B1, bench `test=workload` |
| Pixel rate | at least 297 Mpix/s | 376.9 Mpix/s (64 x 106 / 18.00) | bench |
| Latency | exactly 29 cycles | 29 for every block of every run without contention | bench |
| Cells | at most 160,000 synthesized | 47,497 (14 macros included) | S1 |
| Outline | about 1.6:1, under 7 mm2 | 3194.9 x 2005.6 um, ratio 1.60, 6.41 mm2 | P1 |
| Start utilization | 58%, macros and halos counted | 57.97% | P1 |
| Scan | full scan, 25 MHz shift | 16 chains (15 on clk, 1 on pclk) | P1 |
| Signal layers | met1 to met4 | not routed yet | |
| Static IR drop | within 3% per rail, 3.5 mW per macro | not run (needs the routed design) | |
| Bench | every run passes on the RTL | 12 of 12 runs pass | `signoff --only bench` |
| Coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | passes, 1 survivor of 50 (listed in `doc/verification.rst`) | `signoff --only mutants` |
| Equivalence | synthesized netlist equals the RTL | proved | `make equiv-synth` |
| Sign-off | SIGNOFF PASS | function and early checks pass; the whole run waits for the routed layout | CI |

## Use

The test command is `make ci`. It runs the model tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
at full size through detailed placement with its own checks, equivalence of
the synthesized netlist with the RTL, and the early sign-off of the placed
design. `make` alone builds through placement and draws the picture.

| Target | Result |
|---|---|
| `make kit` | run-time kit lists without the withdrawn 512x32 SRAM, SRAM views for the flow |
| `make synth` | `build/synth/mci.v` |
| `make place` | `build/flow/6_detail_place.def` and its database |
| `make bench` | every bench run in Verilator, without the sign-off command |
| `make xcheck` | four-state check of the control outputs around each reset |
| `make equiv-synth` | synthesized netlist against the RTL |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make test-checks` | the project's own checks on good and broken inputs |

The project needs the `signoff` command, which is the sign-off of record; only
its SIGNOFF PASS signs the design off. Synthesis, layout, four-state
simulation and equivalence run on the tools that `tools/README.rst` names;
OpenROAD draws the pictures, Verilator runs the bench and Debian's
`imagemagick` scales the README's picture. `.ci/run` installs what CI needs.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking bench and the quiet SRAM model |
| `tests/` | model tests, generated cases, the four-state check, own checks' bad inputs |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | kit set-up and one script per layout stage |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
