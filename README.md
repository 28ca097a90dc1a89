# Painter-PSA

Painter-PSA is the frame and shaping-block aligner of one receive slice of a
coherent optical DSP. It takes a 256-bit beat of eight dual-polarization
symbols per cycle at 1.125 GHz, locks to the pilot frame, resolves the carrier
quadrant of each polarization, finds the probabilistic-shaping block boundary
among ten candidates by windowed histogram scores, and releases the symbols 131
cycles later with per-lane block-start flags. It is hardened flat on ASAP7 with
OpenROAD-flow-scripts as one level, `painter_psa`, with five SRAMs.

![Placed layout, run 02](runs/placed.png)

*Placed layout of run 02 (257.9 x 64.3 um): the four ring memories upright in
the middle band, the score memory turned R270 above the south row.*

**Status: not signed off.** The design is placed, not routed, and the first global route is blocked by the score memory's pin access. The RTL, the
reference model and the bench are complete at full size, and every check that
runs before routing passes. The figures below come from commit a47e48e (RTL
and flow) as run in runs 01 and 02, and from the bench and mutant runs of
`make ci` at commit 702c876.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 889 ps | +95.4 ps after placement, ideal clocks (estimate) | run 02 |
| Hold, 8 ps uncertainty, SS and FF | >= 0 | not run (needs the clock tree) | open |
| Throughput | 8 symbols per cycle | 8.0 | bench, workload |
| Latency pin to pin | 128 to 136 cycles | 131 | bench, workload |
| Symbol input and output delay | 310 ps, 356 ps | in the SDC; `signoff --early` passes in func and shift | run 02 |
| Register port delay | 2.0 ns on cfg_clk | in the SDC; +1.8 ns slack after placement | run 02 |
| SLVT share | <= 28% of cells | 10.6% | run 02, scripts/check_placed.tcl |
| Starting utilization, 4:1 outline | 52% | 52.0%, 257.9 x 64.3 um (4.01:1) | run 02, scripts/check_floorplan.py |
| Routing layers | signals M1 to M7, power M8 and M9 | flow settings and pins checked | scripts/check_floorplan.py |
| Slice registers within 1 um | >= 98% after detailed placement and after routing | 100% after detailed placement; routing not run | run 02, scripts/check_slice_sites.py |
| Static IR drop | <= 3% per rail | not run | open |
| Macro power | >= 27 mW | not run | open |
| Size | about 50,000 placed cells | 44,568 placed (44,404 at synthesis) | run 02 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` |

## What is closed and what is open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst),
  design review with every finding covered or planned (doc/design_review.rst)
  and verification plan (doc/verification.rst).
- RTL of every unit, a cycle-exact Python reference model and twelve bench runs
  that compare every output cycle with it. `signoff run --only
  lock,design,bench,mutants` passes.
- Constraints for func and shift, the flow through detailed placement on the
  designed floorplan, slice placement and scan stitching. `signoff run --early`
  passes in both modes.

Open:
- The first global route stops in pin access (DRT-0073) on the score memory
  turned R270: its M4 pins cannot be reached after the turn (runs/r04,
  review case S7). The floorplan of the score history must change before any
  routing.
- Clock tree (the balanced tree of the plan is not written yet; the stock
  tree gives 264 ps of skew, run 03), routing, GDS and the whole sign-off run. Hold, port skew, IR drop,
  power, DRC and LVS are therefore not measured.
- Coverage and gate-level simulation have not been run through sign-off.
- The outline is recomputed from each synthesis and is not frozen yet; RTL
  freeze has not been declared.
- The project's own scan shift simulation and four-state reset simulation are
  not written yet. A first try showed that Icarus 13 does not elaborate
  psa_score_window (it rejects loop variables indexing a two-dimensional
  array in an always_comb block), so that unit needs rewriting for it, or another four-state
  simulator is needed.
- There is one level, so no flat-timing script is needed.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, `signoff run signoff/painter_psa.toml --only
lock,design,bench,mutants`, the flow through detailed placement, `signoff run
--early` on the placed database in both modes, and the project's own checks of
the placed design (`scripts/check_placed.tcl`, `scripts/check_floorplan.py`,
`scripts/check_slice_sites.py`), each of which is also run on a broken copy
and must fail there. It takes about 20 minutes on 8 cores.

Other targets: `make cases` regenerates tests/cases from the model,
`make -f flow/flow.mk synth|floorplan|place|cts|route|final` runs one stage of
the flow (a stage runs again only when the content of its inputs changes),
`make signoff` runs the whole sign-off.

Required tools: `signoff`, the machine's sign-off command, which is the
project's sign-off (only SIGNOFF PASS is signed off); OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`; Yosys with read_slang, OpenROAD,
Verilator, Python 3.11 with numpy and pytest (`.ci/run` installs pytest).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models holds the ring memory's model |
| model/ | reference model, case generator and its unit tests |
| tests/cases/ | generated bench vectors (made by model/cases.py) |
| tb/ | self-checking testbench |
| constraints/ | SDC for func and shift |
| flow/ | ORFS configuration, floorplan generator and hooks |
| scripts/ | the project's own checks of the placed design |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, verification |
| runs/ | run table, run records and the layout picture |
