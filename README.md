# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle at 1.125 GHz, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among eight candidates by windowed histogram scores, and releases the symbols
131 cycles later with per-lane block-start flags. It is hardened flat on ASAP7
with OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs, and
counts lock events in its EVENTS register.

![Routed layout of release 1.1, run 10f](runs/routed_events.png)

*Routed layout of release 1.1, run 10f (229.5 x 57.24 um).*

**Status: release 1.2 is open and not signed off.** Release 1.2 recovers
power and area on release 1.1's function, ports, pins and outline, with the
EVENTS register in the RTL (frozen at 36ef7d8). Its flow is built and its
first recovery run (run 13b, runs/r13_first_recovery.rst) met the power,
area, setup and hold-buffer targets; its routed clock spread did not, and no
run of it has yet given SIGNOFF PASS. Releases 1.0 and 1.1 are signed off.

| Target | Required | Run 13b | Source |
|---|---|---|---|
| Setup slack at SS | >= 9.8 ps | +10.8 ps | sign-off slack, goal |
| Hold slack, SS and FF | >= 0 | +9.0 ps at FF | sign-off slack |
| Power, workload at TT | <= 42.0 mW | 41.13 mW | sign-off power, goal |
| Standard-cell area | <= 5,400 um2 | 5,310.5 um2 | sign-off placement, goal |
| Hold buffers in the final netlist | <= 1,150 | 799 | scripts/hold_causes.tcl |
| Routed core_clk spread at SS | <= 40 ps, within 10 ps of the estimate | 64.0 ps, 20.7 ps over | scripts/clock_insertion.tcl |
| Closure stage route | changed and crossing nets only | 3,873 nets, 823 s at 8 threads | flow/eco.tcl |

| Release | Commit | Setup at SS | Hold | Power | Cell area | Record |
|---|---|---|---|---|---|---|
| 1.0 | b67bab5 | +9.8 ps | +6.9 ps at FF | 43.30 mW | 5,526.0 um2 | runs/r08_release_signoff.rst |
| 1.1 | 7c187af | +4.8 ps | +6.3 ps at FF | 43.31 mW | 5,569.6 um2 | runs/r10_events_hold.rst |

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
- The recovery flow: clock gates cloned at the leaves and the tree built from
  the ports, balance by sizing without delay buffers, chains stitched in
  falling order of leaf arrival, HB delay cells for hold, power recovery above
  40 ps of slack, a fanout limit of 32 in both modes, scan inputs buffered by
  the stitch, and a closure stage that routes only what it changes.
- The recovery plan was reviewed before the first recovery run (doc/design_review.rst, P1 to P5).

Open:
- Release 1.2 has no SIGNOFF PASS yet, no `--record`, hand-off or release.
- The routed core_clk spread at SS (64.0 ps in run 13b) misses 40 ps, and lies
  20.7 ps over the balance estimate, since the gates' leaf wires routed on M1
  to M3. Clock nets now route on M4 to M7; that run has not finished.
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
OpenROAD-flow-scripts. A fresh clone at commit 2915c81 passed it with an
empty HOME in 9.2 minutes, beside two flow runs.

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
