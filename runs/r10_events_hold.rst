Run 10: the EVENTS ECO stage in make: clock, hold and wires
===========================================================

Run 09 left three kinds of miss on the ECO database: colliding names, the
clock slew of the 32 counters and timing at the new chain link. Run 10 is
the ECO stage inside make (``make events-round``, eco/events/events.mk) with
the fixes below, in six attempts. Each attempt started from the release 1.0
final database rebuilt from a clean clone (its closure ECO stage gave the
figures of run 08 each time), ran its detailed route at 8 threads (14 in
10f), and changed no start cell: 0 moved, resized or removed in every
attempt that reached placement.

Attempts
--------

====  ========  ==============================================  =========================================
#     Commit    Change                                          Result
====  ========  ==============================================  =========================================
10a   ec40b48   counter clock split by place into clusters of   routed clean in 2,984 s; extracted: setup
                at most 12 on a BUFx4 each; start-net branch    SS +0.8 ps, hold SS -26.9 ps and FF -14.7
                buffers placed a fifth of the way from the      ps (minimum_q[2] to events_word[9] SI,
                driver; names of cells and nets kept apart      delayed_q[1] to events_word[27] SI); an
                                                                in-session repair round (330 endpoints
                                                                within 15 ps, 56 hold buffers) then
                                                                stopped with signal 11 in incremental
                                                                global routing
10b   01f3f99   clock gate on the nearest ungated leaf, not     1,695 nets routed again (346 changed,
                one level up; gated counters last in the chain  1,349 crossed by a new cell) in 3,864 s;
                segment, three delay buffers on the one early-  1,768 fillers displaced; extracted: setup
                to-gated link; no second route round            SS +8.7 ps, hold SS -8.0 ps and FF -11.5
                                                                ps on 7 endpoints (counters' SE from
                                                                scan_en and D from the flag flops, and the
                                                                chain link into events_word[28]); scan
                                                                shift 8 of 8 chains (chain 2 of 704)
10c   01f3f99   hold round in a session of its own on 10b's     7 hold buffers, their 147 nets destroyed;
                database (outside make)                         the detailed router then reported broken
                                                                connectivity on 5,095 nets and stopped
                                                                with signal 11; the round now only reports
10d   51ecc6c   hold repaired before routing against 40 ps      54 endpoints, 35 hold buffers; 432 changed
                more uncertainty at the gated counters' clock   and 1,495 crossed nets routed again; ended
                pins                                            by a machine restart in the sixth detailed
                                                                route iteration (25 violations), no result
10e   24b5005   as 10d, from an empty build folder inside       timing met; sign-off FAIL on routing,
                ``make signoff``                                drc, lvs, goals and frozen: see below
10f   5103cb3   the routed block written and filled before it   see below
                is extracted; route at 14 threads
====  ========  ==============================================  =========================================

Why the counters' hold needed more than the estimates
-----------------------------------------------------

On 10b's extracted parasitics the gated counters' clock arrives at about
444 ps at SS: the ungated leaf (324 ps), the clock gate (58 ps, output slew
83 ps) and the cluster BUFx4 (60 ps), about 103 ps over the block's mean at
FF. Before routing, the placement estimates gave the gate and the BUFx4
nets far less wire and slew, so hold repair on estimates left 7 endpoints
short. A round after the route, on extracted parasitics, is the natural
fix, but its incremental route stopped twice with signal 11 (10a, 10c). The
stage therefore repairs hold before routing against 40 ps of extra hold
uncertainty at those clock pins only (eco/events/eco.tcl), and the round
after routing reports and does not repair (EVENTS_HOLD_REPAIR = 0).

Run 10e
-------

Run 10e was built in a clean clone (commit 2f4d57e, then 24b5005 for the two
makefile fixes below) with an empty build folder on a new machine. Release
1.0 rebuilt to the same figures (sign-off SIGNOFF PASS, 29 passed, record 17
of 17 items; core_clk insertion spread 56.8 ps at SS, mean 308.4 ps, as in
run 08).

Two makefile faults showed first. ``make signoff`` runs both sign-offs
under ``make -j2``, and the ORFS sub-make inherited the job server, so
do-1_synth started before do-yosys had written the netlist (for release 1.0
and for the patched copy alike). The own scripts' scan shift then ran
before the flow, found no netlist and failed. ORFS is now called with -j1,
and scan-shift and own-routed wait for the ECO stage (review case E14). The
flow stages were then built by that same make, and the ECO stage by a second
``make signoff`` at 24b5005, whose stages up to the patch read as unchanged.

The ECO stage (eco/events/eco.tcl, log 6_0_events.log):

.. code-block:: text

   events before: setup SS 9.5 ps, hold FF 6.9 ps, hold SS 14.9 ps (0 endpoints), ... clock pin slew TT 42.3 ps
   events: 251 cells created, 35 of them scan flops, 32 pins rewired
   events: 32 pins behind u_regs.u_events.u_count_gate.u_icg on 3 buffers of 13, 7, 12 pins
   events: 35 scan flops between u_score_window.g_margin[3].minimum_q[2] and ...minimum_q[1] in chain 2, now 704 flops long
   events with the counters' hold uncertainty: setup SS 9.5 ps, hold FF -40.0 ps, hold SS -25.7 ps (59 endpoints)
   events repaired: setup SS 9.5 ps, hold FF 10.1 ps, hold SS 14.9 ps (0 endpoints), 0 slew and 0 capacitance pins over
   events: round 1, 432 nets with changed pins, their wires destroyed
   events: round 1, 1495 untouched nets with M1 or M2 guides over a cell placed in it, their wires destroyed
   events: round 1, detailed route attempt 1 took 3850 s
   events routed, extracted: setup SS 4.8 ps, hold FF 6.3 ps, hold SS 15.9 ps (0 endpoints), 0 slew and 0 capacitance pins over, clock pin slew TT 42.3 ps
   events: 0 start cells moved, 0 resized, 0 removed, besides 2023 fillers

The hold round found hold met at every corner and changed nothing. Sign-off
(``signoff run signoff/painter_psa_events.toml``) printed

.. code-block:: text

   SIGNOFF FAIL painter_psa-events (not signed off): 24 passed; failed: frozen, routing, drc, lvs, goals;
   not applicable: antenna, rebuilt, levels, faults, record

Passed, among others: equiv, gatesim, bench (16 of 16), coverage, mutants,
slack (setup +4.8 ps at SS, hold +6.3 ps at FF and +16.9 ps at SS, shift
mode setup +87.7 ps), clocks (clock slew 42.3 ps at TT), electrical,
crossings, placement, parasitics, power and ir. The goals cells_added (362,
at most 500) and cells_moved (0) passed. So the counters' hold, open since
run 09, is closed by the uncertainty at their clock pins.

The failures:

- frozen: the configuration's exception FILLER* matched no change, since the
  frozen check does not count fillers. The exception is gone; a sign-off of
  the same database with the new configuration passed frozen (5 of 5).
- routing (24,022 router markers, corner spacing on M2 to M6 the most), drc
  (12,411 deck markers: V1.M2.EN.2 11,253, M3.S.6 970, M2.S.6 169), lvs and
  drc gds/wires (10 shapes missing from the GDS), and goals nets_rerouted
  (29,103, at most 2,500), though the router had ended with 0 violations and
  the stage had destroyed the wires of 1,927 nets only.

The cause of the second group is the extraction. The stage extracted the
routed block with OpenRCX for its timing report before writing it, and
extract_parasitics rewrites every wire that it reads and drops the router's
patch shapes; the base flow's own ECO stage had met this and extracts in a
session of its own. The check that showed it, drt::check_drc in the box
55-70 x 0-15 um:

====================================================  =======
Database                                              Markers
====================================================  =======
release 1.0, 6_final.odb                              12
release 1.0 after extract_parasitics in the session   25,757
run 10e, 6_0_routed.odb (written after extraction)    36,881
run 10e with release 1.0's wires put back on the      35,592
38,858 untouched nets
====================================================  =======

Putting back the untouched nets' wires left 33,027 of the 35,592 markers on
the nets that the stage had routed, whose patch shapes the extraction had
dropped. 28,635 of the 40,153 start nets changed length, the rest being
nets whose wires the extraction wrote back unchanged. The repair rounds
that stopped with signal 11 (10a in the stage's session, 10c in the hold
round's session) had also extracted before routing (review case E13).

Run 10f
-------

Run 10f was the ECO stage alone at 5103cb3, in the clean clone of run 10e
(every earlier stage read as unchanged), then ``make signoff-events
own-routed-events events-diff-bad`` (``SIGNOFF_CORES=14
EVENTS_SIGNOFF_ARGS=--record``). The stage now fills and writes the routed
block before it extracts it, and routes at 14 threads. Its placement,
clock, chain and repair steps printed what 10e printed (251 patch cells,
35 hold buffers, 432 changed and 1,495 crossed nets); the detailed route
took 3,077 s at 14 threads, against 3,850 s at 8 in 10e and 31 minutes at
14 threads for the closure ECO stage's route of the whole block (run 08).
Extracted after the write: setup SS +4.8 ps, hold FF +6.3 ps, hold SS
+15.9 ps, clock pin slew 42.3 ps at TT; the hold round found hold met at
every corner and changed nothing.

Sign-off of run 10f:

.. code-block:: text

   SIGNOFF PASS painter_psa-events: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (record: 15 figures were written to runs/signoff.csv, not compared)

===========================================  =====================  =========================
Figure                                       Release 1.0 (run 08)   Release 1.1 (run 10f)
===========================================  =====================  =========================
setup slack at SS, func / shift              +9.8 / +87.3 ps        +4.8 / +87.7 ps
hold slack at SS / FF                        +14.3 / +6.9 ps        +16.9 / +6.3 ps
clock slew at TT                             42.0 ps                42.3 ps
router and deck markers                      0 / 0                  0 / 0
placed cells                                 39,725                 40,087
cells added / moved / removed / resized      n/a                    362 / 0 / 0 / 0
nets rerouted (sign-off's count)             n/a                    2,263 (goal: at most 2,500)
power (workload at TT) / macros              43.3 / 28.1 mW         43.3 / 28.1 mW
static IR drop                               1.66%                  1.66%
===========================================  =====================  =========================

The 362 added cells are the 251 patch cells (35 scan flops, the clock
gate and 215 gates of the counters and the read rule), 3 cluster clock
buffers, 3 chain delay buffers, 7 branch buffers on start nets and the
hold and slew repair buffers; most stand in a patch of about 25 x 15 um
at the south edge, under and beside the second ring memory (x about 50 to
76 um; routed_events.png, new cells highlighted). The stage counted 1,927 nets
whose wires it destroyed; sign-off counts 2,263, the difference being the
new cells' own nets.

Own scripts on the release 1.1 database (``make own-routed-events``):

- scan shift (scripts/scan_shift.py): PASS, 8 of 8 chains, chain 2 now 704
  flops; the broken copy (two links swapped) failed, 6 of 8 chains, as it
  must.
- port skew: PASS, worst 15.3 ps from the mean at SS and 10.7 ps at FF
  (limit 44.4 ps).
- clock insertion: PASS; mean 309.6 ps at SS over 4,718 registers. The
  three flag flops sit 5 to 12 ps early; the 32 gated counters 96.5 to
  103.2 ps late, behind the clock gate and their cluster buffer, which the
  hold repair against 40 ps of extra uncertainty allows for.
- check_placed (legal placement, supplies, SLVT 8.2% of 40,087 cells),
  check_floorplan (outline, memories, pins, layers, chains) and slice sites
  (1,664 of 1,664 within 1 um): PASS; the broken inputs of port skew, slice
  sites, SLVT share and clock insertion failed as they must.
- events-diff-bad (the register comparison on an expectation without the
  flag flops, which must fail) had not yet run when this record was
  committed.

Release 1.1
-----------

At commit 7c187af, which adds run 10f's figures to runs/signoff.csv and
empties signoff/pending, ``signoff run signoff/painter_psa.toml --release``
printed ``SIGNOFF PASS painter_psa: 29 passed`` (record 17 of 17 items) and
``signoff run signoff/painter_psa_events.toml --release`` printed ``SIGNOFF
PASS painter_psa-events: 30 passed`` (frozen 5 of 5, goals 9 of 9, record
17 of 17 items), in the same clean clone. Release 1.0's hand-off views (build/handoff) and
release 1.1's (``make handoff-events``, build/handoff_events: GDS, LEF,
Liberty at SS and FF, netlist, physical netlist, SPEF at SS and FF, func and
shift SDC) were written and read back by the hand-off check: PASS for both.
For release 1.1 the views give worst setup at SS of 4.77 ps as the block
does, and the Liberty differs from the routed block by at most 0.001 ps.

Last, ``make signoff SIGNOFF_CORES=6`` ran in the same clean clone at
9e6c2ee, with every stage of both releases read as unchanged: SIGNOFF PASS
painter_psa (29 passed) and SIGNOFF PASS painter_psa-events (30 passed,
record 17 of 17 items), then the own scripts on both databases and
events-diff-bad, each broken input failing; exit status 0 after 80
minutes, most of it in the scan-shift simulations, beside a CI run.

