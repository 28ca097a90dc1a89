Run 09: EVENTS as a functional ECO on release 1.0 (in progress)
===============================================================

Release 1.1 adds the EVENTS register (Painter-PSA interface, Event counters)
as a post-route functional ECO of the release 1.0 database. The RTL, model
and bench changes are patches in eco/events/, which ``make events-copy``
applies to a copy under build/events/project.

What has run
------------

The base flow was rebuilt in a clean clone (commit 5cbc402, empty build
folder). Its closure ECO stage printed the same figures as run 08 (setup SS
+9.8 ps, hold FF +6.9 ps, 40,058 wires routed again), so the release 1.0
database rebuilds from the committed files.

On the patched copy, ``signoff run signoff/painter_psa_events.toml --only
lock,design,bench`` passed with 16 of 16 runs (12 in the main bench, four
released runs in the extra bench), and ``--only mutants,coverage`` passed:
29 of 30 mutants over all modules and 20 of 20 in control logic, lines and
branches 100%. The survivor (psa_score_window.sv line 213, beats[14] of group
0) is of the kind listed in the verification plan under Surviving mutants.

The register comparison (scripts/eco_diff.py, about 3 minutes) of the 1.0
netlist and the patched one gave

.. code-block:: text

   registers: 4889 in the start netlist, 4925 in the changed one
   added 36, removed 0, changed 32, outputs changed 0, compared 4807 points (4775 proven)
   PASS the difference is the expected one

Its first version of the RTL kept a copy of the formatter's lock register,
which synthesis merged with the formatter's. The comparison then reported one
register removed and 35 formatter registers changed, and failed (review case
E1). The patch netlist (scripts/eco_patch.py) holds 251 cells: 35 flops and a
clock gate, their fan-in copied from the patched netlist, and 96 cells of
the read rule that ORs the counters into word 0 of the first read stage.

ECO stage attempts
------------------

All attempts ran on run 08's final database at 6 or 7 threads, outside make.

==  ==========================================  ============================
#   Change                                      Result
==  ==========================================  ============================
1   first run                                   stopped: instance names need
                                                the database's escaped brackets
2   clock leaves limited to ungated core_clk    stopped: stale parasitics in
                                                insert_buffer (EST-0104)
3   parasitics estimated again after edits      stopped: start cells set
                                                dont_touch blocked buffering
                                                (RSZ-3006)
4   a buffer on each start net with new loads,  route: 3,039 violations after
    no dont_touch                               the first pass, 7,884 in the
                                                second; stopped by hand
5   untouched nets with M1 or M2 guides over a  route clean, 0 violations, in
    new cell routed again (1,239 nets)          3,754 s; the stage then stopped
                                                in fill (fillers put back
                                                through the database were not
                                                seen by filler_placement)
6   fill from scratch, routed database kept     routed clean in 3,806 s (7
                                                threads; 4,399 violations
                                                after the first pass, then
                                                1,130, 977 and down to 0);
                                                filled and written; the
                                                stage's own timing read-back
                                                then stopped on its SPEF
                                                (STA-0341)
==  ==========================================  ============================

Sign-off of attempt 6
---------------------

The database of attempt 6 was given the variant's report and GDS by hand and
``signoff run signoff/painter_psa_events.toml -j 10`` ran on it (with run 08's
final database as the frozen start). It printed

.. code-block:: text

   SIGNOFF FAIL painter_psa-events (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, structure, crossings, frozen, power, ir, parasitics, slack, clocks, goals, record

Passed: lock, design, bench (16 of 16), coverage, mutants, size, placement,
grid, macros, routing, drc, lvs, corners, electrical, constrained,
exceptions, sdc. The failures have three causes.

- Names. insert_buffer gave the branch buffers and their nets the same stem
  (events_branch_6887 is both a cell and a net). The written netlist then
  does not read back in Yosys, which stops gatesim, equiv, rtl, structure,
  crossings, frozen, power and ir, and six nets lose their parasitics. The
  stage now names them apart (commit e170628); no run has used that yet.
- Clock slew. One BUFx4 behind the new clock gate drives the 32 counters at
  70.4 ps at TT, against 60 ps (32 pins). The buffer needs to be split or
  sized up.
- Timing. Hold misses at SS (-25.6 ps) and TT (-16.2 ps) on the new chain
  link into u_regs.u_events.events_word[9] SI, from a flop on an early leaf,
  because the counters are clocked late behind the gate and its buffer,
  which the pre-route repair saw only as estimates. Setup misses at SS by
  3.3 ps on the registered reset into a formatter clock gate, whose net
  gained a branch buffer. A hold repair on extracted parasitics after the
  route, and a branch buffer placed nearer the reset's driver, are the next
  fixes.
- goals and record have no figures to compare (no frozen figures, and the
  events configuration has no row in runs/signoff.csv yet).

The chain: the 35 new flops went into chain 2 between two flops of
u_score_window.g_margin[3].minimum_q, which is now 704 flops long; the other
core_clk chains stay at 669.

Before routing, attempt 5 gave setup SS +9.8 ps, hold FF +10.1 ps, hold SS
+14.4 ps, no slew or capacitance pin over, and clock pin slew TT 42.0 ps
(placement estimates on new nets, released parasitics on the rest). The 35
new flops went into chain 1 to 7's nearest link, one segment, and 343 nets
had changed pins.

Not yet run
-----------

No ECO run has yet passed its own stage end to end, and the fixes above are
untested. The own scripts on an ECO database, its hand-off views, ``make
signoff`` from a clean checkout for both configurations, --record and the
release have not run. The incremental route took about an hour at 7 threads,
about twice the closure stage's full route at 14 threads.
