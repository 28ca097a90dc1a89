Design review
=============

The plan was reviewed against the requirements before design work, by reading
only, and read again later for further cases. Each row gives the failing case
that was shown, its severity, the fix now in the specification, and the bench
run, script or flow run that covers it. Bench runs are named as in
design.json (``+test=NAME``). Every cover named here has run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A toggle-flag register crossing, after a core reset alone, sees a new
       request and repeats the last write; a write during the core reset is
       acknowledged and never performed; a cfg reset alone makes a phantom
       request.
     - high
     - Four-phase level handshake, idle after reset on both sides; a
       core-in-reset flag synchronized into cfg_clk withholds reg_ack.
     - resets (each reset in each cycle of a transfer, defaults after core
       reset, access in the first cycle after each reset)
   * - R2
     - Running sums keep a random start state, and after a one-symbol slip the
       window keeps 255 blocks scored against the old boundary.
     - high
     - Sums, fill counter and block lock clear on reset and on every restart.
     - slip; sign-off gatesim from three random starts and all ones on the
       synthesized and final netlists (24 of 24, run 05)
   * - R3
     - scan_en held constant in every mode, so no mode times the scan-enable
       tree.
     - high
     - scan_en free in shift mode with input delays on both clocks; no chain
       ends on a synchronizer's first stage.
     - ``signoff run --early`` in func and shift (passes, runs 02 and 05);
       scripts/check_floorplan.py (chain ends); shift-mode setup in the
       whole sign-off run (run 05 found scan_en held to the crossing bound)
   * - R4
     - With a two-flop synchronizer and synchronous reset, outputs move for
       cycles after the pin falls, beats after release are dropped, a write
       served just before the reset is wiped and still acknowledged, and gated
       registers miss the reset.
     - medium
     - Latencies and minimum lengths stated in cycles; every clock gate ORs
       the reset into its enable.
     - resets (exact edge counts from expected vectors; minimum lengths)
   * - R5
     - Under a 180 degree rotation -128 stays -128, the sign is wrong and the
       differential pilot quadrant changes.
     - medium
     - Saturating negation; pilot quadrants from IN sign bits.
     - neg128
   * - R6
     - At p = 7 offsets -4 to 0 tie, a plain minimum picks -4 and flags the
       pilot's lane, and a margin against the second best is always zero.
     - high
     - Ties resolve to the offset nearest zero, then the lower index; the
       margin is taken outside the pilot class.
     - tie7, tie63
   * - R7
     - Block lock came before the rotation decision and released wrongly
       rotated beats.
     - high
     - Frame, then rotation, then block alignment; a restart on every
       rotation switch; release only under block lock.
     - acquire, rotswitch
   * - R8
     - Votes taken from ROT make a true 90 degree rotation flip back and
       forth every window.
     - medium
     - Pilot signs from IN, before rotation.
     - noise (X = 2 and Y = 3 held four windows with no switch)
   * - R9
     - A wrong rotation direction passes a bench that compares only levels
       and scores.
     - medium
     - sym_out_data compared with the model.
     - every run (expected vectors hold sym_out_data); neg128 with unequal I
       and Q
   * - R10
     - R90 turns the score memory's pins south.
     - medium
     - R270 at first; since S7 the memory stands upright (R0) with its pins
       facing west.
     - scripts/check_floorplan.py (orientation and pin edge, runs 02 to 06);
       pin access of run 05 (S7)
   * - R11
     - Four flat rings and the flat score memory do not fit the strip.
     - high
     - Rings upright in the middle band, rings 1 and 2 at the outer sides of
       their quarters, score memory flush above the south row.
     - run 02 and its layout picture (runs/placed.png)
   * - R12
     - The west end held 84% of its area at synthesis.
     - medium
     - About 45 um, sized from the unit areas.
     - run 02 (placed picture; the west end is not crowded)
   * - R13
     - A trunk fed from the west end misses sign-off's port skew at the IN and
       OUT rows by 30 to 50 ps.
     - high
     - An H-tree from the middle of the strip with equal branches, memories
       off the tree until it is built, and port registers moved to the leaf
       nearest the mean arrival (flow/post_cts.tcl).
     - run 03 (stock tree, 264 ps); run 05, scripts/port_skew.tcl (IN and
       OUT rows within 17.5 ps of the mean, estimated); sign-off clocks
       check on the routed database
   * - R14
     - The rotated score memory's supply stripes run parallel to M5, and the
       stock macro grid leaves about half the positions unconnected.
     - medium
     - The score memory now stands upright (S7), so its M4 stripes are
       crossed by M5 straps in the same macro grid as the rings.
     - sign-off grid and macros checks on the routed database
   * - R15
     - The macros' Liberty already carries 27 mW; a macro_mw entry would
       count it twice.
     - medium
     - No macro_mw in the limits; the goal macro_power_mw >= 27 holds it.
     - sign-off power and ir: macro_power_mw 28.1, IR drop 1.66% (run 05)
   * - R16
     - 90 flops a candidate cannot hold 64 level bits, 32 bin bits and a score.
     - medium
     - Level registers shared by groups of candidates; about 150 to 200 flops
       a candidate.
     - run 01: about 185 flops a candidate at synthesis
   * - R17
     - The cells limit of 100,000 allows 150,000 at synthesis.
     - medium
     - None: the limit is a ceiling; the size target of about 50,000 placed
       cells is held by the project's own count in the README.
     - README target table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A one-cycle gap in sym_in_valid moves the frame counter or puts the
       block-start flags one beat off while the gap is in the ring.
     - high
     - Every alignment counter counts valid beats; the formatter counts valid
       beats leaving the ring, so each beat keeps its phase.
     - gaps
   * - S2
     - After a frame relock with a new quadrant, a kept rotation lets block
       lock return before a new vote and releases wrongly rotated symbols.
     - high
     - The resolver is held clear while frame lock is low, so block alignment
       waits for a full vote after relock.
     - relock
   * - S3
     - Blocks begun before a window restart are counted in the new window.
     - medium
     - A restart travels with the level stream and clears open blocks and
       scores in flight; the first counted block opens after it.
     - regs (slicer write after lock, sums compared with the model)
   * - S4
     - A core reset during a transfer clears the acknowledge before the cfg
       side sees it, and the core serves the held request again.
     - high
     - The core acknowledge is not reset and falls only with the request.
     - resets (core reset in each cycle of a transfer)
   * - S5
     - The pin-to-pin latency is 131 cycles, not 130, so six more stages
       would break the bound of 136.
     - medium
     - Latency stated as 131 from input sampling edge to output sampling
       edge; at most five more stages.
     - workload (FIGURE latency_cycles)
   * - S6
     - A carrier phase step that keeps the differential quadrants leaves frame
       lock and block lock up, and about 14,000 beats leave with the old
       rotation until the next window switches it (found while writing the
       reference model).
     - high
     - Four consecutive pilots against the resolved rotation make that
       polarization unresolved, which restarts the window. At full rate this
       happens before any beat rotated the old way leaves the ring.
     - rotswitch
   * - S7
     - The score memory turned R270 cannot be reached by the router (run 04,
       DRT-0073): its LEF obstructs M4 over the whole macro, the only via to
       M4 is wider than the 24 nm pins, and after the turn the planar M4
       access is a wrong-way wire.
     - high
     - Eight candidates, whose 64-bit score history fits one fakeram_256x64
       standing upright with its pins facing west. Five memories are kept.
       The change was reviewed again (third review).
     - run 05: pin access found 979 of 979 memory pins reachable, and global
       routing finished

Third review
------------

The change of S7 (eight candidates on an upright 256 x 64 score memory, the
outline from its synthesis, a south row of 2.2 um) was reviewed against the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S8
     - Offsets -4 to 0 form the pilot class, whose sums are always equal, so
       five of the eight tiles compute one hypothesis. Only B to B + 3 are
       told apart, and no hypothesis lies before the pilot symbol.
     - medium
     - None in the array: storing the class once (twelve offsets on eight
       tiles) would change the candidate array and the register map after
       the trial netlist. The capture range is stated in the specification.
     - model test of a true boundary outside the range (capture range in
       the specification)
   * - S9
     - The kit's fakeram_256x64 model ORs each write into the old word and
       starts unknown, so a window that wraps would subtract wrong scores.
     - medium
     - The bench runs with sign-off's corrected memory model; the reset
       simulation judges only control outputs.
     - every bench run (sums compared with the model after many wraps)
   * - S10
     - Synthesis gives 35,907 cells, so about 42,000 are placed against the
       requirement of about 50,000.
     - low
     - None: the history width fixes the candidate count, and no logic is
       added to reach a size. The README states the count.
     - README target table
   * - S11
     - The specification gave the strip as 62 um, which at 52% would be a
       45% utilization.
     - low
     - The core is 227.34 x 55.08 um, and the vertical stack is derived in
       the specification.
     - scripts/check_floorplan.py (outline, utilization)
   * - S12
     - At 4.3 um the memory's halo cuts the south row, and its pins are 4 to
       8 nm off the M4 tracks.
     - low
     - The south row is 2.2 um and each memory sits on a 0.048 um step of
       the die, so every pin is on a track.
     - scripts/check_floorplan.py (halos, orientation); run 05 pin access
   * - S13
     - If the score memory's clock were gated to its accesses, macro power
       would fall to 25.6 mW, under the goal of 27.
     - low
     - The memory clocks are free-running and ce_in selects the accesses.
     - sign-off power (macro_power_mw)


Review of the EVENTS change
---------------------------

The plan of the EVENTS register (release 1.1) and its post-route ECO was
reviewed by reading only, with the interface and the specification, before
the RTL was patched. The covers named here are the events bench runs of the
patched copy and the runs of the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The block_lock fall detector equals the formatter's lock register.
       Flat synthesis merges the two, so the comparison of netlists finds a
       register removed and 35 formatter registers changed.
     - medium
     - The formatter exports its lock register, and the event counters take
       the delayed block_lock from it. A keep attribute on the copy did not
       stop the merge.
     - register comparison of the ECO (36 added, 32 changed, none removed)
   * - E2
     - Synthesis gives plain flops, so the new registers copied from the
       patched netlist have no scan pins and would be left off every chain.
     - medium
     - The ECO stage builds each new flop as the scan flop of the same drive
       and Vt, with SE on the nearest scan_en leaf, and stitches them into a
       chain.
     - scan shift simulation on the ECO database
   * - E3
     - A read of EVENTS followed by a clearing write loses every fall counted
       between the two serve edges (about 30 core_clk cycles), for example the
       block fall that comes five edges after a frame loss.
     - medium
     - None in the register, whose clear is defined as a plain clear. The
       interface states the window and how software avoids it (read without
       clearing, difference modulo 256).
     - interface, Event counters
   * - E4
     - The incremental route of the closure ECO stopped on DRT-1231 on nets
       far from the new cells, at about ten minutes a pass.
     - medium
     - The ECO routes the changed nets, and where a pin loses its access
       point it destroys that net's wires and routes again, at most three
       times, before the stage fails.
     - ECO stage log (routing attempts)
   * - E5
     - The new clock gate cannot drive 32 clock pins within the clock slew
       limit, and gate and buffer put the counters about 80 ps after their
       leaf.
     - low
     - A buffer always follows the gate, and the gate takes its clock from the
       net ahead of the nearest leaf buffer.
     - clock insertion script on the ECO database
   * - E6
     - Breaking the nearest chain link could separate a synchronizer's two
       stages near the register file.
     - low
     - Links that leave a synchronizer's first stage, and links of the
       cfg_clk chain, are never broken.
     - sign-off crossings; scan shift simulation
   * - E7
     - The reset trials never write EVENTS, so no trial puts a reset into an
       EVENTS write.
     - low
     - EVENTS writes join the reset trials of the events runs.
     - evresets
   * - E8
     - The documents and the figures of the constraints and scan sections
       change, and ID reads the same in both releases.
     - low
     - The interface, specification and integration notes give release 1.1.
       ID stays, because changing it would change read registers that the
       ECO otherwise leaves alone; the interface says so.
     - interface, specification

Findings of the ECO runs
------------------------

E9 to E12 came from signing off the database of the ECO stage's sixth
attempt by hand (runs/r09_events_eco.rst), E13 and E14 from run 10
(runs/r10_events_hold.rst). Each fix is in the ECO stage or the makefiles,
and each is covered by the stage's next run and the sign-off of its
database.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E9
     - insert_buffer gave the branch buffers and their nets the same name
       stem, so a cell and a net share a name. The written netlist does not
       read back in Yosys, and six nets lose their parasitics.
     - high
     - Buffers and nets take different stems (events_branch_buffer\_,
       events_branch_net\_), as the clock buffers already did.
     - sign-off gatesim, equiv, parasitics of the ECO database
   * - E10
     - One BUFx4 behind the new clock gate drives all 32 counters: 70.4 ps of
       clock slew at TT once routed, against 60 ps.
     - medium
     - The counters are split by place into clusters of at most 12, each on a
       BUFx4 of its own.
     - sign-off clocks (slew at TT) of the ECO database
   * - E11
     - The counters are clocked late behind the gate, and the new chain link
       from a flop on an early leaf into a counter's scan input misses hold at
       SS by 25.6 ps. The estimates before routing had it at +14.4 ps.
     - high
     - The three flag flops come first in the chain segment and the gated
       counters last, so that one link only runs from an early clock into the
       counters, and it has three buffers of delay. That left hold misses of
       up to 13.5 ps at SS on counter inputs (run 10b), so hold is repaired
       against 40 ps more uncertainty at the counters' clock pins. Repair
       rounds on extracted parasitics stopped with signal 11, inside the
       stage's session (run 10a) and in a session of their own (run 10b).
     - sign-off slack (hold at SS, TT and FF) of the ECO database
   * - E12
     - The branch buffer on the registered reset stood among its new loads,
       so the reset net gained wire, and its path into a formatter clock gate
       missed setup at SS by 3.3 ps.
     - medium
     - Branch buffers stand a fifth of the way from the driver to the new
       loads. Run 10a showed the larger cause: the clock gate hung on the
       net that feeds 21 leaf buffers, among them the reset's, and slowed
       that branch (setup at SS +0.8 ps once routed). The gate now hangs on
       a leaf.
     - sign-off slack (setup at SS) of the ECO database
   * - E13
     - The ECO stage extracted the routed block with OpenRCX before writing
       it. extract_parasitics rewrites every wire that it reads and drops the
       router's patch shapes, so the written database held 24,022 router
       markers and 12,411 deck markers round the new cells, 10 shapes missing
       from its GDS, and 29,103 nets whose wires differ from release 1.0's,
       while the router had ended with none (run 10e). The same extraction
       turned 12 markers into 25,757 in one box of release 1.0's database.
       The earlier route failures of repair rounds after an extraction (runs
       10a and 10c) fit the same cause.
     - high
     - The routed block is written and filled first, and extracted only for
       the figures that the stage reports; the hold round's repair stays off.
     - sign-off routing, drc, lvs and goals (nets_rerouted) of the ECO
       database (run 10f)
   * - E14
     - From an empty build folder, ``make signoff`` ran both synthesis steps
       with goals of ORFS in parallel (do-1_synth before do-yosys had written
       the netlist), and the scan shift before the flow had built its
       netlist (run 10e's first start).
     - medium
     - ORFS is called with -j1; scan-shift and own-routed depend on the ECO
       stage.
     - ``make signoff`` from an empty build folder

Review of the release 1.2 recovery plan
---------------------------------------

The recovery plan (specification, Release 1.2 recovery) was reviewed by
reading only, before the first recovery run, against the specification and
the targets of release 1.2. Delays were recomputed from the ASAP7 LVT tables
at SS and FF. The fixes below are in the specification and the flow. The
trials at the clock tree stage are in runs/r12_recovery_trials.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One size step barely moves a gate at these loads: ICGx4 to ICGx5 at
       11.6 fF changes 41.1 ps to 41.0 ps at SS, while a step down adds up
       to 6 ps. Groups of 16 on an ICGx4 arrive 12.6 ps after groups of 4 on
       an ICGx2, so sizing by step alone leaves at least 41.5 ps of spread
       on estimates.
     - high
     - Gates are split into groups of nearly equal count, and the drive
       follows the count (ICGx1 up to 5 registers, ICGx2 up to 10, ICGx4
       above), so that every gate takes about the same delay. The balance
       step only sizes early branches down, at most twice.
     - trials 12a to 12g at the clock tree stage (spread and gated against
       ungated means); own script clock_insertion.tcl on the routed block
   * - P2
     - The balance estimate keeps clock wires on M5, and run 08's routed
       spread (56.8 ps) came out 19.8 ps over its estimate (37.0 ps), most
       of it on lower-metal leaf wires.
     - high
     - The gates now drive their registers directly within 40 um, so the
       lower-metal share of each arrival is one leaf net. The routed spread
       is compared with the estimate on every run and the difference is
       recorded.
     - own script clock_insertion.tcl on runs 13b, 14 and 15: the routed
       spread stayed 20 to 44 ps over the estimate, as the case predicted,
       and stands open in signoff/pending
   * - P3
     - About 1,370 of release 1.1's hold buffers sit on sym_in (no minimum
       input delay) and about 300 at the memories, which the chain order
       does not reach, so at about two buffers a miss the count stays
       near 1,550. HB1xp67 gives no more delay than a BUFx2.
     - high
     - Hold repair takes the HB delay cells. The resizer chose HB4xp67 for
       every miss in the trials (one cell a miss, 28 to 40 ps at FF), which
       brought the clock tree stage from 2,097 buffers to 698 or fewer
       without moving the IN row off the mean.
     - own script hold_causes.tcl on the clock tree stage and on the final
       netlist
   * - P4
     - A link inside a 6 ps band has about -2.5 ps of hold slack at FF after
       the flow's 10 ps margin and 8 ps of uncertainty, so such links still
       take a buffer.
     - medium
     - Accepted: such a link takes one HB4xp67. The count of scan-link hold
       cells is reported by hold_causes.tcl.
     - own script hold_causes.tcl
   * - P5
     - Run 08's incremental routes stopped on DRT-1231 at a pin far from any
       new cell, and run 10f's route of 1,927 nets took 3,077 s at 14
       threads against 1,860 s for the full route, since each pass sweeps the
       whole die.
     - high
     - The closure stage names the nets of a DRT-1231 stop from the router's
       messages, destroys their wires and routes once more, and reports its
       changed and crossing nets and its route time.
     - closure stages of runs 13 and 14: no DRT-1231 stop, 3,873 and
       1,779 nets routed again in 823 s and 740 s at 8 threads

Release 1.3 speed grade review
------------------------------

The plan for the 1.25 GHz grade (specification, Release 1.3 speed grade) and
its first flow scripts were reviewed by reading and by short timing sessions
on copies of run 17's databases, before the first full run. The rows below
are the faults that the review showed, ranked by consequence, with the fix
now in the specification and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Holding the non-leaf clock nets to M6 and M7 takes the only
       horizontal layer that crosses the score memory. On a global route of
       run 17's clock tree database the block misses by 132.4 ps with the
       range and by 68.0 ps without it, and a cross-strip configuration net
       moves from 125 um on M6 to 76 um on M4 and 85 um on M1 to M3.
     - high
     - The clock layer range is dropped. The trunk is estimated on M5 (its
       routed mix is 19.6 ohm/um), and the balance and the spread estimate
       use a global route, whose layers the global route hook reports.
     - the review's timing sessions on run 17's database with each hook;
       trial with the range in runs/r18_clock_attempts.rst
   * - S2
     - Group 1's weight and target registers sit at the west end, 150 um
       from candidates 4 to 7, so 133 failing endpoints carry that wire in
       the multiply's stage.
     - high
     - Tried in run 18: the slice plan placed each group's 48 registers over
       the middle of its tiles. It is not in the release flow, whose closure
       stage meets the class (worst +3.9 ps at 800 ps in run 17).
     - path_classes.py on runs 17 and 18
   * - S3
     - A delay at the top of the ungated subtree takes useful skew from the
       worst classes, which mostly start on an ungated register: 231
       endpoints fall under 36 ps of slack against 128 failing now.
     - high
     - No delay cell is added. The release flow keeps release 1.2's balance,
       which leaves the ungated registers about 20 ps ahead.
     - run 18's trials (runs/r18_clock_attempts.rst); sign-off of the
       release build at both grades
   * - S4
     - Every unit already has its own reset register, and synthesis merges
       them into one flop, so a reset change in the RTL would not address
       the cause.
     - medium
     - The specification names the merge as the cause. The class was met by
       repair at every stage of run 17, so no change is made.
     - run 17's global route stage
   * - S5
     - The balance sized 317 branches down and made long leaves, and the
       split after it (101 leaves) undid the balance.
     - high
     - Run 18 split long leaves first, at 60 ps, and kept a size step down
       only while its registers saw at most 55 ps at SS. The balance on a
       global route is not in the release flow.
     - run 18's clock tree stage (FLW-0966 and FLW-0962)
   * - S6
     - The 1.25 GHz grade's power limit leaves about 0.17 mW over release
       1.2 scaled, and 101 ICG copies cost about 0.15 mW.
     - high
     - The specification counts each change against the margin, and run 17
       was signed off for power before the first full run (45.78 mW).
     - sign-off of run 17 and the release build at 800 ps
   * - S7
     - The closure stage still buffers leaves over 50 ps at TT, and one at
       63 ps at SS escaped the split threshold of 65 ps.
     - medium
     - The release flow keeps release 1.2's rule in the closure stage, which
       reports every buffer it adds (FLW-0992).
     - the release build's closure stage log
   * - S8
     - The spread target's estimate used placement parasitics while the
       balance used a global route, and a taken-back round was undone in
       list order, so a cell named twice could end at the wrong size.
     - medium
     - spread-target estimates on a global route of 4_cts.odb. Run 18's
       undo ran in reverse order.
     - make spread-target on the release build
   * - S9
     - make handoff-views called handoff_sdc.py without a grade.
     - high
     - The hand-off writes an SDC for each mode and grade and reads each
       back.
     - make handoff on the release build
   * - S10
     - The port skew limit falls to 40.0 ps at 800 ps.
     - medium
     - Noted in the specification. Sign-off's clocks check judges it at
       each grade.
     - sign-off clocks check of run 17 and the release build at 800 ps
   * - S11
     - The plan quoted the closure stage's +15.3 ps, which is the resizer's
       figure before the incremental route.
     - low
     - The specification quotes the routed +3.9 ps.
     - run 17's closure stage log
   * - S12
     - Memory inputs have under 20 ps of hold slack at FF on 59 endpoints,
       and the scan restitch orders leaves on placement arrivals.
     - low
     - Accepted. hold_causes.tcl counts the memory-input buffers, and the
       restitch keeps its 6 ps bands.
     - hold_causes.tcl on run 17 and the release build

Release 1.4 spare and metal revision review
-------------------------------------------

The plan for the spare cells, the revision field and the metal revision
(specification, Release 1.4 spare cells and revision field, and Release
1.4.1 metal revision) was reviewed by reading and by short sessions on
copies of release 1.4's first placed database and of release 1.3's routed
database, before the first full run. Two faults (M5, M6) had already been
met and fixed in the flow while the review ran.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The metal ECO moved every pin before it started the incremental
       global route, so the changed nets kept their old guides. On a copy
       of release 1.3's routed block, a NAND2 input moved onto a held data
       bit's net in that order left the net's 21 guides ending at x 49.6 um,
       11 um short of the new pin; moved after the start, the net got 35
       guides reaching x 61.0 um, all on M1 to M4.
     - high
     - The incremental global route starts before the first edit, and the
       stage stops on a changed net whose guides leave M1 to M4 or miss one
       of its cells.
     - the metal ECO stage on the routed block (FLW-0971)
   * - M2
     - Global placement put the open cell of each revision pair at the
       core's east edge (x 227.5 to 227.8 um), 170 um from its partner, so
       bits 0 and 1 of release 1.4.1 each needed a 190 um wire south of the
       score memory.
     - medium
     - The open cell is put beside its partner after global placement, and
       both are locked once legalized. check_spares fails on a pair more
       than 2 um apart.
     - check-spares on the placed and routed block
   * - M3
     - One XOR2 a cluster reached only the third bit of an 8-bit compare
       within 30 um of the EVENTS counters (the XOR2 spares stood at 18.0,
       25.9, 46.4 um and on).
     - low
     - Every cluster has an XOR2 and an XNOR2 (19 cells, 323 in all), and
       the specification says how far a compare reaches.
     - check-spares on the placed block
   * - M4
     - The plan gave 0.16 uW for the spares' leakage at TT, where
       report_power with their inputs low gives 0.24 uW for 306 cells.
     - low
     - The specification restates the figure with its method.
     - report_power on release 1.4's routed block (run record)
   * - M5
     - The scan restitch after the clock tree removes buffers that drive
       nothing, which took in every spare BUFx2 and stopped the clock tree
       stage (ODB-0362 on spare_c00_buf_0).
     - high
     - The sweep leaves dont_touch cells alone.
     - check-spares on the routed block (every cluster complete)
   * - M6
     - The first metal ECO lifted dont_touch only on the tie nets, and odb
       refuses to rewire a dont_touch cell (ODB-0369, ODB-0370).
     - high
     - Each spare or revision cell has its dont_touch lifted while its pins
       move and set again after.
     - the metal ECO stage's connection step

Release 1.5 findings
--------------------

Two faults of release 1.4.1's RTL were found after its sign-off, each with a
failing case in simulation. Release 1.5 mends both.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Power-up from random state, core_rst_n low through core_clk edge 8
       and cfg_rst_n through cfg_clk edge 4 or 5. The core left its reset
       at about 10 ns, before the front end's reset acted at 12 to 16 ns,
       and served the request level and held access with which the front
       end powered up: a write of 0x3A6E7726 into PILOT3, read back by the
       host in place of 0. About 1.5% of random power-ups served an
       access.
     - high
     - The core serves no request while its copy of cfg_rst_n (two
       synchronizer flops and one register in core_clk, one stage behind
       the request) is low.
     - powerup (tests/mend), crossings
   * - F2
     - A LOCK_LIMIT write from 0x0000012E to 0x0134FFFF served at an
       entry's E14 edge, with a best sum near 308 and a margin near 272.
       The entry was judged with the old margin limit and the new sum
       limit, so block lock rose for one entry, a start beat was released
       and EVENTS counted a block fall.
     - medium
     - The sum test of each group winner is registered beside the margin
       threshold at E14, so one LOCK_LIMIT value judges each entry.
     - lock_limit (tests/mend)
