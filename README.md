# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle, at 1.25 GHz (10 GBd) or 1.125 GHz (9 GBd) by speed
grade, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among eight candidates by windowed histogram scores, and releases the symbols
131 cycles later with per-lane block-start flags. It is hardened flat on ASAP7
with OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs, and
counts lock events in its EVENTS register. Release 1.4 adds 17 clusters of
spare cells and a metal-programmable revision field to its base layers, and
release 1.4.1 changes the EVENTS clear and the revision in metal alone.

![Routed layout of release 1.4 with its spare clusters](runs/routed_r14_spares.png)

*Routed layout of release 1.4 (229.5 x 57.24 um, run 22's block): the five memories
(black) and the 17 spare clusters with the revision field's tie pairs
(highlighted).*

**Status: release 1.4 is signed off at both speed grades; release 1.4.1,
its metal revision, is built but not signed off.** Run 23 built commit
251e4d2 in a clean checkout from an empty build folder (`make signoff
SIGNOFF_ARGS=--record`). Its metal stage stopped on a guide check, so the
make ran no sign-off, and `signoff run --record` of
`signoff/painter_psa_1g25.toml` and `signoff/painter_psa.toml` was then run
by hand on its release 1.4 block: `SIGNOFF PASS painter_psa-1g25: 28
passed` and `SIGNOFF PASS painter_psa: 28 passed`. At commit 25afd8e, which
adds the recorded figures and documents, `signoff run --release` passed
both (29 passed each, record compared), and the hand-off views of that block
were written and read back (hand-off: PASS at commit 6eba516, whose check
takes the spare flip-flops' tied clocks) with the LEF's outline and 644
pins equal to release 1.1's. Release 1.4.1 was then made
by the metal stage (eco/metal.tcl at 6eba516, run 22's method) on run 23's
block, and its configurations (`signoff/painter_psa_metal_1g25.toml`,
`signoff/painter_psa_metal.toml`, `--record`) pass every check but two that
stand open in signoff/pending: the frozen layers (V4 and M5 changed on 9
nets, V5 and M6 on 5) and slew on the four held data nets (7 pins at 0.344
ns against 0.32 ns). Both print SIGNOFF FAIL until the stale pending row of
run 22's hold miss is removed, which this commit does. `make signoff` has
not passed as a whole, so the release process that the project asks for is
not complete, and release 1.3 (a3fa1ec) remains the released block. All
figures are run 23's.

| Target | 1.25 GHz grade (800 ps) | 1.125 GHz grade (889 ps) | Source |
|---|---|---|---|
| Sign-off, release 1.4 (run 23) | SIGNOFF PASS, `--release` 29 passed | SIGNOFF PASS, `--release` 29 passed | `signoff run` |
| Sign-off, release 1.4.1 (run 23's block) | 26 passed; frozen and electrical open | 26 passed; frozen and electrical open | `signoff run --record` |
| Period | <= 0.800 ns: 0.800 ns | 0.889 ns | sign-off goal |
| Setup slack at SS | >= 0: +8.1 ps (1.4.1 the same) | >= 9.8 ps: +97.1 ps (1.4.1 the same) | sign-off slack, goal |
| Hold slack at FF | >= 0: +7.7 ps (1.4.1: +6.9 ps) | same die | sign-off slack |
| Power, workload at TT | <= 46.0 mW: 45.97 mW (1.4.1 the same) | <= 42.0 mW: 41.44 mW (1.4.1 the same) | sign-off power, goal |
| Standard-cell area, spares counted | same die | <= 5,569.6 um2: 5,454.2 um2 | sign-off placement, goal |
| Spare cells | <= 1.5% of cells: 323, 0.83% | same die | scripts/check_spares.tcl |
| Register to a complete cluster | <= 30 um: worst 27.1 um | same die | scripts/check_spares.tcl |
| Revision pairs | side by side: within 1.57 um | same die | scripts/check_spares.tcl |
| 1.4.1 cells added, removed, resized, moved | 0: 0, 0, 0, 0 | same die | sign-off frozen |
| 1.4.1 nets rerouted | <= 80: 29 | same die | sign-off frozen |
| 1.4.1 layers V4 to M9 unchanged | V4, M5 changed on 9 nets, V5, M6 on 5 (open) | same die | sign-off frozen |
| 1.4.1 slack through the change | setup +67.8 ps, hold +162.5 ps | setup +156.8 ps | scripts/eco_paths.tcl |
| Hold buffers in the final netlist | <= 1,150: 1,000 | same die | scripts/hold_causes.tcl |
| SLVT share | <= 28% of cells: 5.7% of 39,140 | same die | scripts/check_placed.tcl |
| Closure stage route | changed and crossing nets only: 4,065 nets, 1,080 s at 8 threads | same die | flow/eco.tcl |
| Routed core_clk spread at SS | <= 40 ps: 75.1 ps (open); run 22: 74.8 ps, 78.5 ps estimated | same die | scripts/clock_insertion.tcl |
| Clock-pin slew at TT | <= 60 ps: 51.6 ps | same die | sign-off clocks |
| Pins, order and outline | 1.4 equal release 1.1's (644 pins); 1.4.1 equal 1.4's (frozen) | same die | scripts/lef_pins.py, sign-off frozen |
| Throughput, latency | 8 symbols a cycle, 131 cycles (104.8 ns) | 8, 131 cycles (116.5 ns) | bench, workload |

| Release | Commit | Grade | Setup at SS | Hold | Power | Cell area | Record |
|---|---|---|---|---|---|---|---|
| 1.0 | b67bab5 | 1.125 GHz | +9.8 ps | +6.9 ps at FF | 43.30 mW | 5,526.0 um2 | runs/r08_release_signoff.rst |
| 1.1 | 7c187af | 1.125 GHz | +4.8 ps | +6.3 ps at FF | 43.31 mW | 5,569.6 um2 | runs/r10_events_hold.rst |
| 1.2 | 66cd942 | 1.125 GHz | +13.0 ps | +7.6 ps | 41.31 mW | 5,330.4 um2 | runs/r14_recovery_release.rst |
| 1.3 | a3fa1ec | 1.25 / 1.125 GHz | +3.9 / +92.9 ps | +7.8 ps at FF | 45.78 / 41.27 mW | 5,340.3 um2 | runs/r19_release.rst |

Each earlier release is rebuilt at its own commit, from an empty build
folder, with `FLOW_HOME` naming the flow folder: `git checkout b67bab5 &&
make signoff` for release 1.0, then `signoff run signoff/painter_psa.toml
--release`; `git checkout 7c187af && make signoff` for release 1.1 (release
1.0's flow, then the ECO of eco/events on its database), then `signoff run
signoff/painter_psa_events.toml --release`; `git checkout 66cd942 && make
signoff` for release 1.2, then `signoff run signoff/painter_psa.toml
--release`; `git checkout a3fa1ec && make signoff` for release 1.3, then
`signoff run --release` with `signoff/painter_psa_1g25.toml` and
`signoff/painter_psa.toml`.

## What is closed and what is open

Closed:
- Release 1.4's base layers: 17 clusters of 19 spare cells (323 cells,
  0.83%) placed and locked before global placement, every register within
  27.1 um of a complete cluster, and the revision field's eight tie pairs
  side by side, all measured by scripts/check_spares.tcl, which fails on a
  copy without the cluster whose absence moves the registers furthest. The
  plan is in the specification and was reviewed before the first full run
  (doc/design_review.rst, M1 to M6).
- Release 1.4.1's function as patches applied to a copy (eco/): RTL, model,
  bench and four new cases, with the bench, mutants (29 of 30) and
  coverage (100%) passing at both grades in CI.
- The metal ECO (eco/metal.tcl) joins nine spares by query and changes no
  cell: sign-off counted 0 cells added, removed, resized and moved and 29
  nets rerouted (goal 80), and timing at both grades, equiv, rtl,
  crossings, the patched bench, gate simulation, DRC and LVS passed on it
  (run 23's block).
- Release 1.4 signed off at both grades on run 23's block (SIGNOFF PASS
  with `--record`): setup +8.1 ps at 800 ps, hold +7.7 ps, power 45.97 mW
  at 1.25 GHz and 41.44 mW at 1.125 GHz, 5,454.2 um2 with the spares.
- Own targets other than the spread on run 23's block: 1,000 hold buffers,
  5.7% SLVT, a closure route of changed and crossing nets only, the spare
  check, the scan shift of all eight chains.

Open and known weaknesses:
- `make signoff` has not passed as a whole: run 23's metal stage stopped on
  a guide check of a method that run 21 had already found wanting (commit
  46743dd goes back to run 22's method). Release 1.4.1 has had neither
  `--release` nor `make handoff`.
- Release 1.4.1 changes V4 and M5 on 9 nets and V5 and M6 on 5 (run 23),
  so its frozen layers fail, and leaves 7 pins of the four held data nets
  over the slew limit. Three attempts (runs/r21_metal_trials.rst, r22) and
  run 23 left the same kind of nets changed: the router routes a net that gains a pin again and moves clock
  trunks to clear violations. Holding M5 and above needs the changed nets
  routed apart from special-wired held nets, which is not built.
- The routed core_clk spread at SS is 75.1 ps against 40 ps; the cause is
  release 1.3's (signoff/pending).
- The 1.25 GHz grade has +8.1 ps of setup and 0.03 mW of power margin.
- Release 1.4's own scripts in run 23 ran at that commit's versions, two of
  which stopped on the spare flip-flops; the current scan shift, clock
  insertion, spare, hold buffer and placement checks were run on run 23's
  block by hand and pass, but for the spread.
- Two builds of the same flow inputs read -4.4 ps (run 22) and -0.4 ps (run
  23) of setup before the closure stage, so the route is not repeatable
  across builds run side by side; the cause was not traced.
- The memories have typical-only timing views, so every figure that rests on
  them is an estimate.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks that design_1g25.json is design.json at 0.8 ns, runs the model's
unit tests, `signoff run signoff/painter_psa.toml --only
lock,design,bench,mutants`, the bench of the 1.25 GHz grade and `--only
coverage` at both grades, the four-state reset simulation, the timing triage
on its cut case and on a broken copy, the flow through detailed placement,
`signoff run --early` of both configurations on the placed database in both
modes, the project's own checks of the placed design
(`scripts/check_placed.tcl`, `scripts/check_floorplan.py`,
`scripts/check_slice_sites.py`, `scripts/check_spares.tcl`), and release
1.4.1's patched copy (`make metal-bench metal-mutants metal-coverage`). Each
own check is also run on a broken input and must fail there. `.ci/run` needs
`FLOW_HOME` to name the flow folder of OpenROAD-flow-scripts. A fresh clone
passed it with an empty HOME at commit e91b73c in 17.3 minutes and at
9d0fbfd in 14.2 minutes, each beside a flow run.

`make signoff` builds every stage from an empty build folder to GDS (the
closure stage included), applies the metal revision to a copy of release
1.4's routed block (`make -f flow/flow.mk metal`, eco/metal.tcl), builds the
patched copy of the sources and its synthesis (`make metal-copy
metal-synth`), runs the sign-off command with the four configurations, two
side by side at 7 threads, then the own scripts on both routed blocks
(`make own-routed own-metal`: scan shift, reset simulation, port skew, clock
insertion, placement, floorplan, slice-site and spare checks, the targets
in `make recovery-targets`, the slack through the change's nets at both
grades, the layers that the change touched, and each script's broken
input), and fails unless all pass. `make handoff` writes the hand-off views
of both releases into build/handoff and build/handoff_metal, reads each back
and compares each LEF's outline and pins with release 1.1's (`make
lef-compare`). `make -f flow/flow.mk
synth|floorplan|place|cts|route|eco|metal` runs the flow up to a stage; a
stage runs again only when the content of its inputs changes. `make
power-groups` splits the last sign-off's power by group of cells, and `make
triage` groups the failing and near-failing endpoints of the last sign-off
and flow run.

Required tools: `signoff`, the machine's sign-off command, which is the
project's sign-off (only SIGNOFF PASS is signed off); OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`; Yosys with read_slang, OpenROAD,
KLayout, Icarus Verilog 13, Verilator, Python 3.11 with numpy and pytest
(`.ci/run` installs pytest).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models holds the ring memory's model |
| model/ | reference model, case generator and its unit tests |
| tests/cases/ | generated bench vectors (made by model/cases.py), the triage's cut case and release 1.1's pin table (made by scripts/lef_pins.py) |
| tests/xsim/, tests/scan/ | benches of the reset and scan shift simulations, with models of the L clock gate and tie cells |
| tb/ | self-checking testbench |
| constraints/ | SDC for func and shift, with the core_clk period as a variable |
| flow/ | ORFS configuration, floorplan generator, hooks, the spare clusters and the closure stage |
| eco/ | release 1.4.1: the patches of RTL, model and bench, the make stages of the patched copy and the metal ECO script |
| scripts/ | the project's own checks, simulations, breakdowns, triage and hand-off writers |
| signoff/ | sign-off configurations of both releases and grades, their shared parts, the specification's limits and the open items |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
