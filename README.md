# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle at 1.125 GHz, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among eight candidates by windowed histogram scores, and releases the symbols
131 cycles later with per-lane block-start flags. It is hardened flat on ASAP7
with OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs.

![Routed layout, run 06](runs/routed.png)

*Routed layout of run 06 (229.5 x 57.24 um, M4 to M7 shown): the four ring
memories upright in the middle band and the score memory upright in the
middle of the strip above the south row.*

**Status: not signed off.** The design is routed to GDS from a clean checkout
(run 06), and the whole sign-off run on it gives SIGNOFF FAIL with 24 checks
passed and three small misses, listed in signoff/pending: 29 pins 3 to 16 ps
over the slew limit on the scan_en tree, 8 scan links 4.2 ps short of hold at
FF, and 7 clock pins at 71 ps against the 60 ps clock slew limit. The ECO
stage that is to mend them is not written yet. The RTL is frozen at commit
c3181f3. The figures below come from run 06: the flow at commit 70eb9d4 and
the sign-off command at commit 0c53045 (runs/r06_clean_signoff.rst).

| Target (specification) | Required | Measured, run 06 | Source |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | >= 0 at 889 ps | +15.4 ps (func), +149.6 ps (shift) | sign-off slack |
| Hold, 8 ps uncertainty, SS and FF | >= 0 | +15.4 ps at SS, **-4.2 ps at FF** (8 scan links) | sign-off slack, pending |
| Throughput | 8 symbols per cycle | 8.0 | bench, workload |
| Latency pin to pin | 128 to 136 cycles | 131 | bench, workload |
| Port skew at the IN and OUT rows | within 44.45 ps of the mean | 33.9 ps at SS, 25.2 ps at FF | sign-off clocks, scripts/port_skew.tcl |
| Clock slew at TT | <= 60 ps | **71.3 ps** (7 pins of one leaf) | sign-off clocks, pending |
| Slew at SS | Liberty's 320 ps | **335.5 ps** (29 scan_en pins) | sign-off electrical, pending |
| Symbol input and output delay | 310 ps, 356 ps | in the SDC, met | sign-off sdc, slack |
| Register port delay | 2.0 ns on cfg_clk | in the SDC, met | sign-off sdc, slack |
| SLVT share | <= 28% of cells | see own checks below | scripts/check_placed.tcl |
| Starting utilization, 4:1 outline | 52% | 52.0%, 229.5 x 57.24 um (4.01:1), frozen | scripts/check_floorplan.py |
| Routing layers | signals M1 to M7, power M8 and M9 | met; no router marker, no DRC marker, no LVS short | sign-off routing, drc, lvs |
| Slice registers within 1 um | >= 98% after detailed placement and after routing | see own checks below | scripts/check_slice_sites.py |
| Static IR drop | <= 3% per rail | 1.66% | sign-off ir |
| Macro power | >= 27 mW | 28.1 mW (43.4 mW in all) | sign-off power |
| Size | about 50,000 placed cells | 41,160 placed, 35,902 at synthesis | sign-off placement, size |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

The size target is missed on purpose: eight candidates are what the upright
64-bit score memory holds, and no logic is added to reach a size (review case
S10).

## What is closed and what is open

Closed:
- Specification, interface, design review (three reviews, every finding with
  a fix or a stated reason and a test or run that covers it) and verification
  plan, in doc/.
- RTL of every unit, frozen at c3181f3 with CANDIDATES = 8 and the outline
  fixed; a cycle-exact Python reference model; twelve bench runs.
- The flow from synthesis to GDS on the designed floorplan, with the plan's
  clock structure (an H-tree from the middle of the strip, memories on leaf
  buffers of their own, port registers held near the mean arrival, buffers at
  the clock pins), slice placement, eight scan chains and the power grid.
  `make signoff` rebuilds every stage and runs the sign-off command and the
  own scripts; run 06 did so from a clean checkout.
- Sign-off checks that pass on run 06: design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing, power, ir, drc, lvs, corners, parasitics, constrained, exceptions,
  sdc and goals.

Open:
- Three sign-off misses, each in signoff/pending with its figure and cause:
  electrical slew on the scan_en tree, hold at FF on eight scan links and
  clock slew on one gated leaf. They are to be mended by an ECO stage on the
  routed database, which is not written yet.
- The sign-off record check compares against runs/signoff.csv, which run 06
  wrote; it was not compared in that run.
- Hand-off views are built by `make handoff` (GDS, LEF abstract, Liberty at
  SS and FF, netlist, SPEF and SDC); the Liberty views rest on the memories'
  typical-only models and are estimates. The hand-off SDC sources the
  sign-off command's `sdc.tcl` for `at_mean_arrival`.
- There is one level, so no flat-timing script is needed.

Own checks on the routed database of run 06 (`make own-routed`, inside
`make signoff`), each also run on a broken input that must fail. In run 06
every own check passed and every broken input failed; `make signoff` then
exited with the sign-off command's FAIL.

| Script | Run 06 | Broken input |
|---|---|---|
| scripts/port_skew.tcl (IN and OUT rows, extracted, SS and FF) | worst 33.9 ps at SS and 25.2 ps at FF from the mean, limit 44.45 ps | a leaf buffer swapped for a delay cell fails (116.8 ps, on run 05) |
| scripts/check_placed.tcl (legal placement, supplies, SLVT share) | PASS, SLVT 8.0% of 41,160 cells | SLVT limit broken by script option fails |
| scripts/check_floorplan.py (outline, utilization, macros, pins, layers, chains) | PASS, 4.01:1, 52.0% starting, 8 chains | turned score memory and moved pin fail |
| scripts/check_slice_sites.py | 1,664 of 1,664 within 1 um after detailed placement and after routing | registers moved 60 um fail |
| scripts/reset_xsim.sh (four-state Icarus, RTL) | PASS, 0 unknown samples of 2,034 | no cfg reset and a 2-cycle core reset fail |
| scripts/scan_shift.py (all eight chains, routed netlist) | PASS, 8 of 8 chains (83 and 7 x 669 flops) shifted without error | one swapped link fails (on the placed database) |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, `signoff run signoff/painter_psa.toml --only
lock,design,bench,mutants` and `--only coverage`, the four-state reset
simulation, the flow through detailed placement, `signoff run --early` on the
placed database in both modes, and the project's own checks of the placed
design (`scripts/check_placed.tcl`, `scripts/check_floorplan.py`,
`scripts/check_slice_sites.py`). Each own check is also run on a broken input
and must fail there. A fresh clone passed it in about 10 minutes on this
machine.

Other targets: `make cases` regenerates tests/cases from the model;
`make -f flow/flow.mk synth|floorplan|place|cts|route|final|gds` runs the
flow up to a stage (a stage runs again only when the content of its inputs
changes); `make signoff` builds every stage to GDS, runs the whole sign-off
and then `make own-routed` (port skew, placement and SLVT share, floorplan
and scan targets, slice sites, reset and scan shift simulations, each also on
a broken input); `make handoff` writes the hand-off views into build/handoff.
From an empty build folder, `make signoff` takes about two hours on 8 cores,
an hour of it in detailed routing.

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
| tests/cases/ | generated bench vectors (made by model/cases.py) |
| tests/xsim/, tests/scan/ | benches of the reset and scan shift simulations |
| tb/ | self-checking testbench |
| constraints/ | SDC for func and shift |
| flow/ | ORFS configuration, floorplan generator and hooks |
| scripts/ | the project's own checks and simulations |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, verification |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
