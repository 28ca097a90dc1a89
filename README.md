# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle at 1.125 GHz, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among eight candidates by windowed histogram scores, and releases the symbols
131 cycles later with per-lane block-start flags. It is hardened flat on ASAP7
with OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs, and
counts lock events in its EVENTS register.

![Routed layout of release 1.2](runs/routed_r12.png)

*Routed layout of release 1.2 (229.5 x 57.24 um): the five memories (black),
the clock wires and the IN and OUT rows along the north and south edges.*

**Status: release 1.2 is signed off and released at commit 66cd942, and
open on one of its own targets, the routed clock spread, which three
attempts missed (signoff/pending).** Run 16 built it in a clean checkout of
commit 9907d27 from an empty build folder (`make signoff
SIGNOFF_ARGS=--record`: SIGNOFF PASS, 28 passed). At 66cd942, whose commits
since 9907d27 change only documents, runs/ and signoff/pending, `signoff run
signoff/painter_psa.toml --release` printed `SIGNOFF PASS painter_psa: 29
passed` (record compared), and `make handoff` wrote and read back the views
and found the LEF's outline and pins equal to release 1.1's. Releases 1.0
and 1.1 are signed off and released. Release 1.2 has release 1.1's function,
ports, pins and outline, with the EVENTS register in the RTL (frozen at
36ef7d8), and recovers power and area at their causes.

| Target | Required | Release 1.2 (run 16) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, lock compared | PASS, 28 checks | `signoff run` |
| Setup slack at SS | >= 9.8 ps | +13.0 ps | sign-off slack, goal |
| Hold slack, SS, TT and FF | >= 0 | +7.6 ps (worst) | sign-off slack |
| Power, workload at TT | <= 42.0 mW | 41.31 mW (28.09 in the memories) | sign-off power, goal |
| Standard-cell area | <= 5,400 um2 | 5,330.4 um2 | sign-off placement, goal |
| Hold buffers in the final netlist | <= 1,150 | 931 | scripts/hold_causes.tcl |
| Routed core_clk spread at SS | <= 40 ps, within 10 ps of the estimate | 80.5 ps, 43.9 ps over (open) | scripts/clock_insertion.tcl |
| Closure stage route | changed and crossing nets only | 1,779 nets, 686 s at 8 threads, against 31 min at 14 for a full route | flow/eco.tcl |
| Port skew at the IN and OUT rows | within 44.45 ps of the mean | 31.9 ps at SS | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 53.4 ps | sign-off clocks |
| Static IR drop | <= 3% per rail | 1.64% | sign-off ir |
| SLVT share | <= 28% of cells | 8.8% of 37,965 | scripts/check_placed.tcl |
| Slice registers within 1 um | >= 98% | 1,664 of 1,664 | scripts/check_slice_sites.py |
| Pins, order and outline | equal release 1.1's | equal, 644 pins | scripts/lef_pins.py |
| Throughput, latency | 8 symbols a cycle, 128 to 136 cycles | 8, 131 | bench, workload |

| Release | Commit | Setup at SS | Hold | Power | Cell area | Record |
|---|---|---|---|---|---|---|
| 1.0 | b67bab5 | +9.8 ps | +6.9 ps at FF | 43.30 mW | 5,526.0 um2 | runs/r08_release_signoff.rst |
| 1.1 | 7c187af | +4.8 ps | +6.3 ps at FF | 43.31 mW | 5,569.6 um2 | runs/r10_events_hold.rst |
| 1.2 | 66cd942 | +13.0 ps | +7.6 ps | 41.31 mW | 5,330.4 um2 | runs/r14_recovery_release.rst |

Each earlier release is rebuilt at its own commit, from an empty build
folder, with `FLOW_HOME` naming the flow folder: `git checkout b67bab5 &&
make signoff` for release 1.0, then `signoff run signoff/painter_psa.toml
--release`; `git checkout 7c187af && make signoff` for release 1.1 (release
1.0's flow, then the ECO of eco/events on its database), then `signoff run
signoff/painter_psa_events.toml --release`.

## What is closed and what is open

Closed:
- EVENTS is in the RTL and the bench; lock, design, bench (16 runs), mutants
  and coverage pass on it.
- The baseline of the folded RTL with release 1.0's flow (run 11): power by
  group, hold buffers by cause and insertion delay by subtree.
- The recovery, reviewed before its first run (doc/design_review.rst, P1 to
  P5): clock gates cloned at the leaves and the tree built from the ports,
  balance by sizing without delay buffers, chains stitched in falling order
  of leaf arrival, HB delay cells for hold, power recovery above 40 ps of
  slack, a fanout limit of 32 in both modes, scan inputs buffered by the
  stitch, and a closure stage that routes only what it changes. Against run
  11 it saves 2.15 mW (1.56 in the clock network, 0.54 in hold buffers),
  228 um2 and 1,428 hold buffers, and gains setup.
- SIGNOFF PASS on run 16 with the lock compared, its figures recorded in
  runs/signoff.csv, `--release` PASS at 66cd942, and the hand-off views
  read back; every own script passes on it but the spread target.

Open and known weaknesses:
- The routed core_clk spread at SS is 80.5 ps against 40 ps, 43.9 ps over the
  balance estimate (best 64.0 ps in run 13b). The gates' leaf wires route on
  M1 to M3 at about twice the resistance that the estimate assumes, and the
  closure stage's 55 slew buffers add a cell below some leaves. Three
  attempts missed it (runs/r14_recovery_release.rst), and `make signoff`
  fails on it (`make recovery-targets`).
- Most remaining hold buffers (541 of 931) are on the port rows, since sym_in
  has no minimum input delay and the IN registers sit at the mean.
- The memories have typical-only timing views, so every figure that rests on
  them is an estimate.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, `signoff run signoff/painter_psa.toml --only
lock,design,bench,mutants` and `--only coverage`, the four-state reset
simulation, the timing triage on its cut case and on a broken copy, the flow
through detailed placement, `signoff run --early` on the placed database in
both modes, and the project's own checks of the placed design
(`scripts/check_placed.tcl`, `scripts/check_floorplan.py`,
`scripts/check_slice_sites.py`). Each own check is also run on a broken input
and must fail there. `.ci/run` needs `FLOW_HOME` to name the flow folder of
OpenROAD-flow-scripts. A fresh clone at commit 66cd942 passed it with an
empty HOME in 9.3 minutes, beside a sign-off run.

`make signoff` builds every stage from an empty build folder to GDS (the
closure stage included), runs the sign-off command, then the own scripts on
the routed block (`make own-routed`: scan shift, reset simulation, port skew,
clock insertion, placement, floorplan and slice-site checks, release 1.2's
targets in `make recovery-targets`, and each script's broken input), and
fails unless all pass. `make handoff` writes the hand-off views into
build/handoff, reads each back and compares the LEF's outline and pins with
release 1.1's (`make lef-compare`). `make -f flow/flow.mk
synth|floorplan|place|cts|route|eco` runs the flow up to a stage; a stage runs
again only when the content of its inputs changes. `make power-groups`
splits the last sign-off's power by group of cells, and `make triage` groups
the failing and near-failing endpoints of the last sign-off and flow run.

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
| tests/xsim/, tests/scan/ | benches of the reset and scan shift simulations |
| tb/ | self-checking testbench |
| constraints/ | SDC for func and shift |
| flow/ | ORFS configuration, floorplan generator, hooks and the closure stage |
| scripts/ | the project's own checks, simulations, breakdowns, triage and hand-off writers |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
