# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle at 1.125 GHz, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among eight candidates by windowed histogram scores, and releases the symbols
131 cycles later with per-lane block-start flags. It is hardened flat on ASAP7
with OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs.

![Routed layout of release 1.1, run 10f](runs/routed_events.png)

*Routed layout of release 1.1, run 10f (229.5 x 57.24 um): the five memories
(black) and the cells that the EVENTS ECO added to release 1.0's database
(highlighted), near the south edge under the second ring memory. Release
1.0's picture is runs/routed.png.*

**Status: release 1.1 (commit 7c187af) and release 1.0 (commit b67bab5) are
both signed off and released. Main carries release 1.1's EVENTS register in
its RTL (frozen again at 36ef7d8) and works toward release 1.2, a power and
area recovery on the same function, ports, pins and outline; release 1.2 is
open and not signed off. The tables below are those of releases 1.0 and
1.1.**

Each earlier release is rebuilt at its own commit, from an empty build
folder, with `FLOW_HOME` naming the flow folder:

| Release | Commit | Build | Sign-off at the release bars |
|---|---|---|---|
| 1.0 | b67bab5 | `git checkout b67bab5 && make signoff` | `signoff run signoff/painter_psa.toml --release` |
| 1.1 | 7c187af | `git checkout 7c187af && make signoff` (release 1.0's flow, then the ECO of eco/events on its database) | `signoff run signoff/painter_psa_events.toml --release` |

**Release 1.1: commit 7c187af.** Release 1.1 adds the EVENTS register as a
post-route functional ECO of the release 1.0 database (eco/events/, `make
events-round`): 362 cells added, no start cell moved, resized or removed,
2,263 nets routed again and the rest keeping their release 1.0 wires. In a
clean clone with an empty build folder (runs 10e and 10f,
runs/r10_events_hold.rst), `signoff run signoff/painter_psa_events.toml`
gave SIGNOFF PASS (29 passed) on run 10f's database at commit 5103cb3, the
own scripts passed on it, and at commit 7c187af `signoff run ... --release`
printed `SIGNOFF PASS painter_psa: 29 passed` and `SIGNOFF PASS
painter_psa-events: 30 passed` (frozen, goals and record each passed). The
commits from 5103cb3 to 7c187af change only documents, runs/signoff.csv and
signoff/pending. A last `make signoff` in that clone at 9e6c2ee, with every
stage unchanged, passed as a whole: both configurations SIGNOFF PASS and
every own script on both databases. The release 1.1 figures below come from run 10f.

Release 1.0, run 08: built from a clean checkout placed beside
the locked limits, it gives **SIGNOFF PASS** (28 checks passed, the lock
compared; frozen, antenna, rebuilt, levels and faults not applicable, and
record not applicable in that run because it wrote runs/signoff.csv), and
every own script passes on it while every broken input fails
(runs/r08_release_signoff.rst). The flow of run 08 is at commit 363d029 up
to routing and de0e6bd for the ECO stage and sign-off; the release 1.0
figures below come from that run. The RTL is frozen at commit c3181f3.

**Release 1.0: commit b67bab5.** In the same clean checkout, after `make
signoff` (at de0e6bd) and `make handoff` with `make handoff-check` and
`make handoff-bad` (PASS, and both broken views failed), `signoff run
signoff/painter_psa.toml --release` at b67bab5 printed `SIGNOFF PASS
painter_psa: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with the record check comparing runs/signoff.csv (17 of 17 items).
The commits from de0e6bd to b67bab5 change only the integration notes and
runs/signoff.csv. Run 10e rebuilt release 1.0 from an empty build folder
on a new machine (commit 24b5005): SIGNOFF PASS, 29 passed, with the record
check comparing runs/signoff.csv (17 of 17 items).

The table below is release 1.0's (run 08, release commit b67bab5); release
1.1's follows it.

| Target (specification) | Required | Measured, run 08 | Source |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | >= 0 at 889 ps | +9.8 ps (func), +87.3 ps (shift) | sign-off slack |
| Hold, 8 ps uncertainty, SS and FF | >= 0 | +14.3 ps at SS, +6.9 ps at FF (both modes) | sign-off slack |
| Throughput | 8 symbols per cycle | 8.0 | bench, workload |
| Latency pin to pin | 128 to 136 cycles | 131 | bench, workload |
| Port skew at the IN and OUT rows | within 44.45 ps of the mean | 14.7 ps at SS, 12.2 ps at FF | sign-off clocks |
| Clock slew at TT | <= 60 ps | 42.0 ps | sign-off clocks |
| Slew at SS | Liberty's 320 ps | 260.7 ps | sign-off electrical |
| Symbol input and output delay | 310 ps, 356 ps | in the SDC, met | sign-off sdc, slack |
| Register port delay | 2.0 ns on cfg_clk | in the SDC, met | sign-off sdc, slack |
| SLVT share | <= 28% of cells | 8.2% of 39,725 cells | scripts/check_placed.tcl |
| Starting utilization, 4:1 outline | 52% | 52.0%, 229.5 x 57.24 um (4.01:1), frozen; 59.2% placed | scripts/check_floorplan.py, sign-off placement, goals |
| Routing layers | signals M1 to M7, power M8 and M9 | met; no router marker, no DRC marker, no LVS short or open | sign-off routing, drc, lvs |
| Slice registers within 1 um | >= 98% after detailed placement and after routing | 1,664 of 1,664 (100%) after detailed placement and after routing | scripts/check_slice_sites.py |
| Static IR drop | <= 3% per rail | 1.66% (11.6 mV) | sign-off ir |
| Macro power | >= 27 mW | 28.1 mW (43.3 mW in all, workload at TT) | sign-off power |
| Size | about 50,000 placed cells | 39,725 placed, 35,902 at synthesis | sign-off placement, size |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

The size target is missed on purpose: eight candidates are what the upright
64-bit score memory holds, and no logic is added to reach a size (review case
S10).

Release 1.1, run 10f (ECO stage at commit 5103cb3, release commit 7c187af),
`signoff run signoff/painter_psa_events.toml`: SIGNOFF PASS, 29 passed.
The targets of release 1.0's table that the table leaves out are unchanged
within 0.1 (power 43.3 mW, macros 28.1 mW, IR drop 1.66%, coverage 100%).

| Target (specification or the change's goals) | Required | Measured, run 10f | Source |
|---|---|---|---|
| core_clk setup at SS | >= 0 at 889 ps | +4.8 ps (func), +87.7 ps (shift) | sign-off slack |
| Hold, SS and FF | >= 0 | +16.9 ps at SS, +6.3 ps at FF | sign-off slack |
| Clock slew at TT | <= 60 ps | 42.3 ps | sign-off clocks |
| Port skew at the IN and OUT rows | within 44.45 ps of the mean | 15.3 ps at SS, 10.7 ps at FF | scripts/port_skew.tcl |
| Equivalence with the patched RTL | proven | proven (scan_en = 0) | sign-off equiv |
| Bench on the patched RTL | all runs | 16 of 16 | sign-off bench |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Ports, pins, pin order, outline, placement kept | 0 changes | 0 changes | sign-off frozen |
| cells_added | <= 500 | 362 | sign-off goals |
| cells_moved | 0 | 0 (none resized or removed) | sign-off goals |
| nets_rerouted | <= 2,500 | 2,263 | sign-off goals |
| Router and deck markers | 0 | 0 and 0 | sign-off routing, drc |
| Scan chains | all shift | 8 of 8 (chain 2 of 704 flops) | scripts/scan_shift.py |
| Slice registers within 1 um | >= 98% | 1,664 of 1,664 | scripts/check_slice_sites.py |
| SLVT share | <= 28% of cells | 8.2% of 40,087 cells | scripts/check_placed.tcl |

Run 10e, the same stage before the fix of review case E13, met timing but
failed routing, drc, lvs and nets_rerouted (29,103), since it extracted the
block before writing it (runs/r10_events_hold.rst).

## What is closed and what is open

Closed:
- Specification, interface, integration notes, design review and
  verification plan, in doc/. The specification describes the design as
  built: floorplan, sizes, constraints with every exception and its endpoint
  count, clock tree, power grid and scan.
- RTL of every unit, frozen at c3181f3 with CANDIDATES = 8; a cycle-exact
  Python reference model; twelve bench runs.
- The flow from synthesis through an ECO stage to GDS. The clock tree is
  balanced at its cause: leaf buffers moved among their registers, delay
  buffers on early branches up to the 90th percentile arrival, the memories
  kept early, port registers on leaves near the mean, and the scan chains
  stitched again by leaf (run 07: 2,297 hold buffers after global routing
  instead of 3,827). scan_en has a planned buffer tree. The ECO stage on the
  routed database repairs against extracted parasitics and routes again.
- The shift mode's exceptions are no wider than their reasons: 2,258
  excepted endpoints instead of 6,972.
- Sign-off: SIGNOFF PASS on run 08 with the lock compared, and again on
  run 10e's rebuild; its figures are in runs/signoff.csv beside release
  1.1's. The three misses of run 06 are mended.
- Release 1.1: the EVENTS register as a post-route functional ECO, SIGNOFF
  PASS on run 10f with the frozen items and the change's goals, own scripts
  passing on its database, released at 7c187af (runs/r10_events_hold.rst);
  signoff/pending is empty.
- Hand-off views (`make handoff`), each read back by `make handoff-check`,
  which fails on a LEF with two pins swapped and on a Liberty with one arc
  edited (`make handoff-bad`); both passed on run 08.

Open and known weaknesses:
- Release 1.1's ECO stage routes again the 432 changed nets and the 1,495
  untouched nets whose M1 or M2 guides cross a new cell (leaving their wires
  gave thousands of shorts in run 09), so 2,263 nets get new wires against a
  goal of 2,500. Its hold round on extracted parasitics only reports: its
  repair would route in a session whose wires the extraction has rewritten
  (review case E13), and it has not been run since that cause was found.
- No single `make signoff` has run from an empty build folder at the final
  commit. Run 10e built both releases from an empty folder in a clean clone
  (at 2f4d57e, then 24b5005 after the two makefile fixes of review case
  E14), run 10f the new ECO stage at 5103cb3, and a last `make signoff` at
  9e6c2ee ran both sign-offs and the own scripts on that build with every
  stage unchanged. Inside `make signoff` the ECO stage's route (14 threads)
  runs beside release 1.0's sign-off and oversubscribes the 15 cores for a
  while.
- The gated EVENTS counters are clocked about 100 ps after the block's mean
  (clock gate and cluster buffer behind a leaf); hold holds because the
  stage repairs against 40 ps of extra uncertainty at their clock pins.
- Size: 39,725 placed cells against about 50,000. Eight candidates are what
  the upright 64-bit score memory holds (review case S10).
- The routed insertion spread of core_clk is 56.8 ps at SS, larger than the
  37.0 ps that the balance step estimated from placement; the latest sinks
  are gated subtrees that a delay buffer cannot pull in, and one ECO leaf.
- The ECO stage routes the whole block again (31 minutes at 14 threads); an
  incremental route stopped three times on DRT-1231.
- The chains are stitched after the ports were buffered, so a scan input can
  reach its first flop directly; the ECO stage adds the missing buffer
  (scan_in[3] in run 08). The stitch itself does not yet add it.
- The memories have typical-only timing views, so every figure that rests on
  them is an estimate. Fanout has no limit in the Liberty or the SDC and is
  not checked.

## Own checks

Own scripts on the routed database of run 08 (`make own-routed`, inside
`make signoff`), each also run on a broken input that must fail. In run 08
every own check passed and every broken input failed.

| Script | Run 08 | Broken input |
|---|---|---|
| scripts/port_skew.tcl (IN and OUT rows, extracted, SS and FF) | PASS, worst 14.7 ps at SS and 12.2 ps at FF from the mean, limit 44.45 ps | a leaf buffer swapped for a delay cell fails |
| scripts/clock_insertion.tcl (core_clk insertion, extracted) | spread 56.8 ps at SS and 43.7 ps at FF, mean 308.4 and 194.0 ps | a spread limit of 1 ps fails |
| scripts/check_placed.tcl (legal placement, supplies, SLVT share) | PASS, SLVT 8.2% of 39,725 cells | SLVT limit broken by script option fails |
| scripts/check_floorplan.py (outline, utilization, macros, pins, layers, chains) | PASS, 4.01:1, 52.0% starting, 8 chains | turned score memory and moved pin fail |
| scripts/check_slice_sites.py | 1,664 of 1,664 within 1 um after detailed placement and after routing | registers moved 60 um fail |
| scripts/reset_xsim.sh (four-state Icarus, RTL) | PASS, 0 unknown samples of 2,034 | no cfg reset and a 2-cycle core reset fail |
| scripts/scan_shift.py (all eight chains, routed netlist) | PASS, 8 of 8 chains (83 and 7 x 669 flops) shifted without error, on the route stage's netlist inside `make signoff` and again on the ECO stage's netlist | one swapped link fails |
| scripts/timing_triage.py (sign-off and flow reports) | run 08: no failing endpoint; worst setup 9.8 ps, hold 6.9 ps | a cut hold report stops it (in `make ci`) |
| scripts/check_handoff.py (every hand-off view read back) | PASS | two LEF pins swapped and a Liberty arc edited fail |

On release 1.1's database (run 10f, `make own-routed-events`): scan shift 8
of 8 chains (chain 2 of 704 flops; the broken copy failed 6 of 8), port skew
15.3 ps at SS and 10.7 ps at FF, clock insertion PASS (the 32 gated counters
96.5 to 103.2 ps after the mean of 309.6 ps at SS, the three flag flops 5 to
12 ps before it), check_placed (SLVT 8.2% of 40,087 cells), check_floorplan
and slice sites (1,664 of 1,664) PASS, each broken input failing; the
hand-off check of release 1.1's views PASS.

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
OpenROAD-flow-scripts. A fresh clone at commit aece0b2 passed it with an
empty HOME in 13.9 minutes (beside two sign-off runs). It also runs the patched copy's bench and mutants
(`make events-mutants`).

Other targets: `make cases` regenerates tests/cases from the model;
`make -f flow/flow.mk synth|floorplan|place|cts|route|eco` runs the flow up
to a stage (a stage runs again only when the content of its inputs changes);
`make signoff` builds every stage of both releases (release 1.0's flow and
ECO stage, release 1.1's patched copy, its synthesis, comparison, patch and
ECO stage), runs both sign-off configurations side by side, then the own
scripts on both databases (`make own-routed`, `make own-routed-events`) and
the comparison's broken input (`make events-diff-bad`), and fails unless
both sign-offs pass; `make handoff`, `make handoff-check` and `make
handoff-bad` write the hand-off views of both releases into build/handoff
and build/handoff_events and read them back; `make triage` groups the failing and near-failing endpoints of the last
sign-off and flow run; `make clock-insertion` and `make
clock-insertion-routed` report core_clk's insertion delay. From an empty
build folder release 1.0's stages took 1 h 40 min in run 10e, most of it in
the two detailed routes (the route stage at 8 threads and the ECO stage at
14); release 1.1's ECO stage adds about an hour and a quarter at 8 threads.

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
| tests/cases/ | generated bench vectors (made by model/cases.py) and the triage's cut case |
| tests/xsim/, tests/scan/ | benches of the reset and scan shift simulations |
| tb/ | self-checking testbench |
| constraints/ | SDC for func and shift |
| flow/ | ORFS configuration, floorplan generator, hooks and the ECO stage |
| scripts/ | the project's own checks, simulations, triage and hand-off writers |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
