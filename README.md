# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle, at 1.25 GHz (10 GBd) or 1.125 GHz (9 GBd) by speed
grade, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among eight candidates by windowed histogram scores, and releases the symbols
131 cycles later with per-lane block-start flags. It is hardened flat on ASAP7
with OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs, 17
clusters of spare cells and a metal-programmable revision field, and counts
lock events in its EVENTS register. Release 1.5 is a new layout of release
1.4.1's function with two mends: the core serves no request while the
register port is in reset, and both halves of LOCK_LIMIT are taken at one
edge.

![Routed layout of release 1.5](runs/routed_r26.png)

*Routed layout of release 1.5 (229.5 x 57.24 um, run 26): the five memories
(black), the spare clusters and the revision field's tie pairs
(highlighted).*

**Status: release 1.5 passes the sign-off command at both speed grades
(SIGNOFF PASS and `--release`, run 26), but the design is not signed off as
a whole, since `make signoff` does not pass: one own target stands open in
signoff/pending, the routed core_clk spread (66.5 ps against 40 ps,
release 1.3's cause).** Run 26 cloned commit 58641f1 into an empty folder
and ran `make signoff SIGNOFF_ARGS=--record`; the closure stage was then
mended and run again on the same routed block, its first pass by `make
signoff` at f86099d and its second by hand with the scripts of 9561a46
(runs/r26_synthesis_depth.rst), and `make signoff
SIGNOFF_ARGS=--record` at 9561a46 found every stage unchanged and printed
`SIGNOFF PASS` for both configurations (28 passed each). At commit c131b93,
which holds the recorded figures, `signoff run --release` passed both
(29 passed each, record compared). The hand-off views were written and read back at c131b93 (`make handoff`: hand-off PASS), with the LEF's outline and 644 pins equal to release 1.1's. All figures below are run 26's, recorded in
runs/signoff.csv.

| Target | 1.25 GHz grade (800 ps) | 1.125 GHz grade (889 ps) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS; `--release` 29 passed | SIGNOFF PASS; `--release` 29 passed | `signoff run` |
| Period | <= 0.800 ns: 0.800 ns | 0.889 ns | sign-off goal |
| Setup slack at SS | >= 0: +14.4 ps | >= 9.8 ps: +103.4 ps | sign-off slack, goal |
| Hold slack at FF | >= 0: +7.3 ps | same die | sign-off slack |
| Power, workload at TT | <= 46.0 mW: 45.93 mW | <= 42.0 mW: 41.40 mW | sign-off power, goal |
| Standard-cell area, spares counted | same die | <= 5,569.6 um2: 5,444.4 um2 | sign-off placement, goal |
| Outline | 4:1, frozen: 229.5 x 57.24 um (4.01:1), 13,136.6 um2 | same die | scripts/check_floorplan.py, sign-off goal die_area_um2 |
| Starting utilization | 52% (+-1 point): 52.55% (synthesized cells 4,754.0 um2 and memories 1,825.8 um2) | same die | scripts/check_floorplan.py |
| Routing layers | signals on M1 to M7, M8 and M9 for power: 0 nets above M7, 0 above M9 | same die | sign-off routing |
| Static IR drop | <= 3% a rail: VDD 1.82%, VSS 1.78% | VDD 1.64% | sign-off ir |
| Slice registers within 1 um of their sites | >= 98%: 1,664 of 1,664 (100%) after detailed placement and after routing | same die | scripts/check_slice_sites.py |
| Port skew at SS | <= 40 ps: 27.7 ps | <= 44.45 ps: 27.7 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps: 49.3 ps | same die | sign-off clocks |
| Spare cells | <= 1.5% of cells: 323 of 39,064, 0.83%; every register within 27.4 um of a complete cluster | same die | scripts/check_spares.tcl |
| Hold buffers in the final netlist | <= 1,150: 848 | same die | scripts/hold_causes.tcl |
| SLVT share | <= 28% of cells: 2.2% of 39,059 | same die | scripts/check_placed.tcl |
| Routed core_clk spread at SS | <= 40 ps: 66.5 ps (open), 48.6 ps estimated | same die | scripts/clock_insertion.tcl |
| Pins, order and outline | equal release 1.1's: outline and 644 pins equal | same die | scripts/lef_pins.py |
| Throughput, latency | 8 symbols a cycle, 131 cycles (104.8 ns) | 8, 131 cycles (116.5 ns) | bench, workload |

| Release | Commit | Grade | Setup at SS | Hold | Power | Cell area | Record |
|---|---|---|---|---|---|---|---|
| 1.0 | b67bab5 | 1.125 GHz | +9.8 ps | +6.9 ps at FF | 43.30 mW | 5,526.0 um2 | runs/r08_release_signoff.rst |
| 1.1 | 7c187af | 1.125 GHz | +4.8 ps | +6.3 ps at FF | 43.31 mW | 5,569.6 um2 | runs/r10_events_hold.rst |
| 1.2 | 66cd942 | 1.125 GHz | +13.0 ps | +7.6 ps | 41.31 mW | 5,330.4 um2 | runs/r14_recovery_release.rst |
| 1.3 | a3fa1ec | 1.25 / 1.125 GHz | +3.9 / +92.9 ps | +7.8 ps at FF | 45.78 / 41.27 mW | 5,340.3 um2 | runs/r19_release.rst |
| 1.4 | 25afd8e | 1.25 / 1.125 GHz | +8.1 / +97.1 ps | +7.7 ps at FF | 45.97 / 41.44 mW | 5,454.2 um2 | runs/r23_hold_rebuild.rst |
| 1.4.1 | 55403dc | 1.25 / 1.125 GHz | not signed off (frozen layers, slew) | +6.9 ps | 45.97 / 41.44 mW | 5,454.2 um2 | runs/r23_hold_rebuild.rst |
| 1.5 | 9561a46 | 1.25 / 1.125 GHz | +14.4 / +103.4 ps | +7.3 ps at FF | 45.93 / 41.40 mW | 5,444.4 um2 | runs/r26_synthesis_depth.rst |

Each earlier release is rebuilt at its own commit, from an empty build
folder, with `FLOW_HOME` naming the flow folder: `git checkout b67bab5 &&
make signoff` for release 1.0, then `signoff run signoff/painter_psa.toml
--release`; `git checkout 7c187af && make signoff` for release 1.1 (release
1.0's flow, then the ECO of eco/events on its database), then `signoff run
signoff/painter_psa_events.toml --release`; `git checkout 66cd942 && make
signoff` for release 1.2, then `signoff run signoff/painter_psa.toml
--release`; `git checkout a3fa1ec && make signoff` for release 1.3, and
`git checkout 25afd8e && make signoff` for release 1.4, each then `signoff
run --release` with `signoff/painter_psa_1g25.toml` and
`signoff/painter_psa.toml`. Release 1.4.1's metal stage runs on release
1.4's block with `git checkout 55403dc && make signoff`, which also signs
off release 1.4 and leaves release 1.4.1's two items open. An earlier
layout of release 1.5's RTL (run 25, commit 6a38d70) missed the starting
utilization; run 26's block replaces it.

## What is closed and what is open

Closed:
- Release 1.5's RTL: release 1.4.1's EVENTS clear select, ID 0x50534133,
  the core's hold-off while cfg_rst_n is low (a synchronizer of the pin in
  core_clk, one stage behind the request), and the sum test of LOCK_LIMIT
  registered beside the margin threshold at argmin stage 2. Each mend has a
  test of its own (tests/mend: 72 power-ups from two-state starts, 32
  LOCK_LIMIT writes around an entry's E14 edge) that passes on the RTL and
  fails on a copy with the mend undone, in CI.
- The bench of record is tb/painter_psa_tb.sv, equal to the testbench that
  the sign-off's lock holds (lock 3 of 3): 12 runs of design.json and 9
  extra; mutants (29 of 30 over all modules with the known pilot-class
  survivor, 20 of 20 in control; at 1.125 GHz) and coverage (100% of lines
  and branches, at both grades); unit tests of the model (103).
- The starting utilization: synthesis now gives ABC's final mapping one
  level of depth over the block's deepest path (flow/synth.tcl), so the
  mapping no longer follows that path down; release 1.5's RTL fills 52.55%
  of the frozen core, and the floorplan check in CI passes. `make
  area-units` splits the synthesized area by unit.
- Release 1.5 passes the sign-off command at both grades on run 26's block
  (SIGNOFF PASS with `--record`, then `--release`): setup +14.4 ps at 800
  ps and +103.4 ps at 889 ps, hold +7.3 ps, power 45.93 mW and 41.40 mW,
  IR drop 1.82%, port skew 27.7 ps, clock-pin slew 49.3 ps.
- The closure stage: a cell whose Vt alone changed keeps its place and its
  nets' wires (353 nets counted as changed, against 6,065 in run 26's first
  build); the far registers of a slow clock leaf are split into groups
  within 20 um, each behind its own buffer (the first build read 60.2 ps
  of clock-pin slew); and a second pass moves cells of the paths that still
  miss to SLVT on the first pass's extracted wires, with no wire changed
  (the stage's setup at 800 ps went from -2.6 ps to +14.4 ps with 71
  cells).
- Own targets on run 26's block: scan shift of all eight chains, four-state
  reset simulation, port skew (IN 27.7 ps, OUT 17.1 ps, chain ends 16.4 ps
  at SS), placement, floorplan (starting utilization 52.5%), slice sites
  (100% after detailed placement and after routing), spares (0.83%, 27.4
  um), 848 hold buffers, 2.2% SLVT, and each script's broken input failing.

Open and known weaknesses:
- `make signoff` does not pass as a whole while signoff/pending holds one
  own target: the routed core_clk spread at SS (66.5 ps against 40 ps,
  release 1.3's cause).
- Run 26's closure stage was not run by one make: its first pass ran at
  f86099d, whose eco.tcl differs from 9561a46's only in the line that asks
  for the second pass and in where its procedures are written, its second
  pass by hand with 9561a46's commands, and the stage's stamp was written
  by hand. A build of 9561a46 from an empty folder has not been run.
- The 1.25 GHz grade has 0.07 mW of power margin (45.93 mW against 46.0).
- The closure stage's estimate of setup before its route ran 15 to 18 ps
  optimistic in runs 25 and 26; the second pass mends the result but not
  the estimate. Its first detailed route stops on a pin without an access
  point (DRT-1231 at u_accum.g_group[1].west_q[3]) and is repeated, which
  costs about 15 minutes a build.
- The synthesized area still moves by up to 91 um2 between RTLs that differ
  by a few gates (130 um2 before the change), from ABC's restructuring;
  the starting utilization has about 0.45 points to its upper bound.
- The sign-off's DRC reads 36 of the die's 138 windows. Two more draws of 36 windows on run 26's block (`--only drc --seed 1` and `--seed 2`, which may overlap the first) found no marker; run 26's first build had one marker (V0.M1.AUX.3) in a window of the first draw.
- Release 1.4.1 was never signed off (frozen layers V4/M5 and V5/M6, slew on
  four held data nets); its parts should have every register written after
  power-up, since their core can serve a random access before the register
  port's reset acts (doc/integration.rst).
- The memories have typical-only timing views, so every figure that rests on
  them is an estimate.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks that design_1g25.json is design.json at 0.8 ns, runs the model's
unit tests, the two mend tests on the RTL and on copies with each mend
undone (`make mend-tests mend-tests-bad`), `signoff run
signoff/painter_psa.toml --only lock,design,bench,mutants`, the bench of the
1.25 GHz grade and `--only coverage` at both grades, the four-state reset
simulation, the timing triage on its cut case and on a broken copy, the flow
through detailed placement, `signoff run --early` of both configurations on
the placed database in both modes, and the project's own checks of the
placed design (`scripts/check_placed.tcl`, `scripts/check_floorplan.py`,
`scripts/check_slice_sites.py`, `scripts/check_spares.tcl`). Each own check
is also run on a broken input and must fail there. `scripts/check_floorplan.py`
reports a miss that stands in signoff/pending under an own-script key as
OPEN and passes, and fails on a row whose check passes. `.ci/run` needs
`FLOW_HOME` to name the flow folder of OpenROAD-flow-scripts.
A fresh clone passed it with an empty HOME at commit 50b9b18 in 13.6
minutes (818 s), beside run 26's flow, and at c131b93, which holds
release 1.5's recorded figures, in 12.4 minutes (742 s).

`make signoff` builds every stage from an empty build folder to GDS (the
closure stage included, with its second pass when the first misses
sign-off's timing or slew limits), runs the sign-off command with both
configurations side by side at 7 threads, then the own scripts on the routed
block (`make own-routed`: scan shift, reset simulation, port skew, clock
insertion, placement, floorplan, slice-site and spare checks, the targets in
`make recovery-targets`, and each script's broken input), and fails unless
all pass. `make handoff` writes the hand-off views into build/handoff, reads
them back and compares the LEF's outline and pins with release 1.1's (`make
lef-compare`). `make -f flow/flow.mk synth|floorplan|place|cts|route|eco`
runs the flow up to a stage; a stage runs again only when the content of its
inputs changes. `make power-groups` splits the last sign-off's power by
group of cells, and `make triage` groups the failing and near-failing
endpoints of the last sign-off and flow run.

Release 1.4.1's metal stage (eco/metal.tcl, eco/layout.mk, eco/metal.mk and
the metal configurations in signoff/) is kept outside the build and CI. It
runs at commit 55403dc, on release 1.4's block: `make signoff` there.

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
| tests/mend/ | the power-up and LOCK_LIMIT edge tests of release 1.5's mends, with the patches that undo each mend |
| tests/xsim/, tests/scan/ | benches of the reset and scan shift simulations, with models of the L clock gate and tie cells |
| tb/ | self-checking testbench (tb/painter_psa_tb.sv), the bench of record, equal to the one that the sign-off's lock holds |
| constraints/ | SDC for func and shift, with the core_clk period as a variable |
| flow/ | ORFS configuration, synthesis wrapper, floorplan generator, hooks, the spare clusters and the closure stage |
| eco/ | release 1.4.1's patches and metal stage, outside the build (they run at 55403dc) |
| scripts/ | the project's own checks, simulations, breakdowns, triage and hand-off writers |
| signoff/ | sign-off configurations of both grades, their shared parts, release 1.4.1's metal configurations, the specification's limits and the open items |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
