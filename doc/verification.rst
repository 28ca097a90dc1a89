Painter-PSA verification
========================

Painter-PSA is verified against a cycle-level reference model written in
Python. The model steps core_clk edges and gives, for every edge, the values of
sym_out_valid, sym_out_start and sym_out_data, and the value of every register.
A case generator drives the model with symbol streams from a transmitter and
channel model and writes the stimulus, the expected outputs and the register
operations of each case to files. The self-checking testbench, written from the
specification independently of the RTL, replays these files against the RTL and
compares every output cycle bit-exactly, sym_out_data included.

Reference model
---------------

The model is ``model/psa_model.py``. It has one class for each unit of the
specification, and each class holds the registers of its pipeline stages under
the stage names of the specification (Timing, Alignment pipeline).

================  ==========================================  ===============================
Class             Registers                                   Specification section
================  ==========================================  ===============================
ResetSync         two synchronizer flops, unit reset          Resets
RegisterFile      register words, write restart pulse         Painter-PSA interface, Registers
Ingress           IN (E0), ROT and pilot taps (E1),           Quadrant resolver, Slicer
                  level bus and threshold copy (E2)
FrameSync         tap copy (E2), frame sync (E3),             Frame sync
                  loss pulse, vote
Resolver          vote counters, rotations, resolved flags,   Quadrant resolver
                  switch pulse (E4)
CandidateArray    level copy (E3), counts (E4), bins (E5),    Blocks and candidates
                  score stages (E6 to E8)
ScoreWindow       entry (E9), memory read (E10), old scores   Score window, Restarts
                  (E11), sums (E12), argmin (E13, E14),
                  block lock (E15)
Ring              127-entry delay and read stage (E129)       Latency and throughput
Formatter         OUT (E130), beat phase, release flag,       Release, Timing of the formatter
                  copies of lock, best candidate and p
================  ==========================================  ===============================

At each edge every unit computes its next register values from the values that
all registers held after the previous edge, and then all units commit together.
A unit therefore sees another unit's register exactly one edge late, as the RTL
does. The core reset acts at every edge at which the unit reset register holds
0, which is the fourth edge after the pin falls. Control state then takes the
reset values of the specification. Datapath registers keep their data and lose
their valid bits. The score memory is filled with random data at power-up and
is never reset. The model never reads it while the fill counter is below 256,
and a unit test shows that two different memory contents give the same sums.

The model runs at about 6,000 edges a second, so the longest case (34,623
edges) is generated in about 16 seconds. It needs Python 3.11 and numpy.

Interpretations
~~~~~~~~~~~~~~~

Where the specification leaves a choice, the model settles it as follows. The
vectors depend on the first five.

* With core_rst_n low from edge 0, registers first take their reset values at
  edge 3 (the fourth edge with the pin low). Expect lines 0 to 2 are unchecked.
* sym_out_data is unknown from power-up until the first released beat. The
  expect file writes those 64 digits as ``x``.
* seq advances after a beat of phase 7 unless the state was HUNT at the start
  of that beat and the beat brought no hit. A beat that leaves CONFIRM or LOCK
  for HUNT on phase 7 advances seq.
* A pilot beat of phase 7 (p from 56 to 63) matches against ds(seq) and votes
  against s(seq) with seq as it stood before the advance at the end of its
  period.
* The hit beat does not count as a confirm match, so LOCK is entered eight
  periods after the hit.

The remaining choices change no expected value in the runs below.

* The resolver sees frame lock one edge after the frame sync, so it is cleared
  at the edge after a frame loss. ROT takes the alignment flag from the frame
  sync state and both resolved flags as they stood after the previous edge.
* The slicer uses a copy of SLICER registered one edge after the register. A
  write at edge c then applies exactly from the beat that ROT captures at c+1.
* The beat in the bins stage when a restart takes effect still adds its levels
  to the running bins, but the block that it closes and the block that it opens
  do not count. Scores in flight still reach the score register, marked not
  counted. Only BINS and SCORE reads can see this, and no vector reads them near
  a restart.
* Counts and entry use the pilot position as it stood before the frame sync's
  edge of the same beat, so a position taken from a beat applies from the next
  one. The formatter uses the pilot position register as it stands in its own
  cycle. The position changes only in HUNT, where nothing counts.
* Only start beats change the formatter's release flag. A start beat sets it
  when it is released and clears it when block lock is low. A non-start beat
  with block lock low is not released and leaves the flag as it is.
* STATUS bit 3 is the release flag and the current block lock.
* A window end and a fourth rotation miss on the same pilot are settled by the
  window end. A winner with 768 votes resolves the polarization, and otherwise
  the miss makes it unresolved. The miss count clears when the polarization
  becomes unresolved and when a window end sets its rotation, and it stays at 0
  while the polarization is unresolved.

Unit tests
~~~~~~~~~~

``model/test_model.py`` checks the model against hand-worked examples: the
quadrant table, rotation including saturation of -128, the slicer with the
magnitude of -128, the score formula and its saturation, the tie rule and the
margin with the pilot class, the candidate boundaries at p = 7 and p = 63, the
capture range (true boundaries at offsets +4 and -5 lock one data amplitude off
with the reset values of the registers), the frame sync through hunt, slip,
confirm, lock, vote and loss, a decoy that fails CONFIRM so that the pilot's
hunt counter starts again from 0, the resolver's 768 rule and its rotation
misses (three misses and a match, four misses, a window end on the fourth miss,
no counting while unresolved), the score window over more than 256 entries,
restart timing at edge c+5, the block that a restart cuts, the blocks around a
hit (the position taken from a beat counts from the next one, and a count over
255 wraps), the reset latencies, the release latency of 130 edges to OUT, the
release rule, and SUM, SCORE and BINS fields above the last candidate reading
0. They run with
``python3 -m pytest model/test_model.py -q``.

Vector format
-------------

Every case lives in ``tests/cases/<run>/`` and is written by
``python3 model/cases.py <run>``. Without an argument the script writes all
cases. Generation is seeded and gives identical files on every run. Core edge n
is the n-th rising edge of core_clk, the first being edge 0. The testbench
drives every core input after edge n-1 so that it is sampled at edge n, and
samples the outputs after edge n.

===========  ====================================================================
File         Content
===========  ====================================================================
stim.hex     Line n gives the inputs sampled at edge n: one hex digit (bit 0
             sym_in_valid, bit 1 core_rst_n), a space and 64 hex digits of
             sym_in_data, bit 255 first.
expect.hex   Line n gives the outputs after edge n: V (``0``, ``1``, or ``x`` where
             nothing is checked), a space, 8 hex digits of sym_out_start, a space
             and 64 hex digits of sym_out_data.
ops.txt      One register operation a line in increasing edge order:
             ``<edge> W <addr> <data>`` or ``<edge> R <addr> <expected>``, in hex.
case.txt     First line ``generated by model/cases.py <run>; do not edit``, then
             ``cycles N``, and for the workload ``figure_window <first> <last>``
             and ``latency_check 1``.
===========  ====================================================================

sym_out_data is compared where V is 1. Where V is 0, sym_out_start must be 0
and sym_out_data must hold its previous value once a beat has been released,
across core resets too, because core reset does not reset the data. Every case
starts with core_rst_n low for 20 edges. cfg_rst_n is not in the vectors.

Register operations are at least 60 edges apart, and each one lies in a quiet
window. sym_in_valid is 0 and core_rst_n is 1 from edge e-140 to edge e+60.
The testbench raises reg_req at the first cfg_clk edge after core edge e and
must see reg_ack before edge e+60. The model applies a write at edge e+30 (the
register changes and a restart pulse rises at that edge) and computes an
expected read value from its state after that edge. Nothing moves in a quiet
window, so this equals whatever edge the RTL serves the access at.

Stimulus
--------

The transmitter sends periods of 64 symbols with a QPSK pilot at position p in
both polarizations. Pilot quadrants follow a random 64-entry sequence from a
chosen sequence phase, with component magnitudes from 80 to 100. The data are
built so that every true block, starting at amplitude 4(p+1) + o_true of the
period, holds exactly the target composition. Its 252 levels are a random
permutation of the target counts, and each level is given a random magnitude
inside its slicer interval and a random sign. Level 0 amplitudes are 0 and
negative level 3 amplitudes are -128 with a set probability. The channel
rotates each polarization by its rotation rho with saturating negation, can
drop symbols to move the pilot position, and can replace data amplitudes of
level 3 by -128 and of level 0 by 0 at the pins, which keeps every level.

Each case draws its own slicer thresholds, weights, target composition and
pilot sequence, and programs them with the lock limits after reset, before any
traffic. In the acquire and relock runs one level holds 201 of the 252 levels
of a block (level 2 and level 1), so that boundary beats occur whose 16
western lanes all hold that level. The relock run also sets the thresholds to
28, 70 and 100, which puts T2 above 64. The lock limits are a sum limit of 64
and a margin limit of 48. With these data the true candidate scores 0 and the
nearest candidate outside its class stays at least 300 above it over a full
window. The noise run sets its
limits from a first model pass without lock, at 5/4 of the largest best sum
plus 16 and half the smallest margin.

The generator checks the story of each case on the model, for example that
block lock lands on the candidate of o_true (offset 0 where o_true is in the
pilot class), that no beat offered after a slip is released before the new
block lock, and that the start flags of every released beat fall on true block
boundaries.

Bench runs
----------

==========  ======  ===========================================================
Run         Edges   Content
==========  ======  ===========================================================
acquire     16,341  Random p = 14, sequence phase, rotations X = 1, Y = 3 and
                    o_true = +1, with level 2 holding 201 levels of a block. A
                    decoy at position 3 copies the pilot through the six
                    periods that bring the pilot's own hit, hits first (its
                    beat comes earlier) and fails CONFIRM at its next pilot
                    beat. The pilot's hunt counter then starts again from 0,
                    so the pilot hits five periods after the failure. About
                    600 cycles of release, then reads of STATUS, WINDOW,
                    MARGIN, every SUM, SCORE and BINS.
noise       34,623  As acquire with 2% of the data amplitudes moved one level
                    across a threshold (limits 3383 and 17). Rotations X = 2,
                    Y = 3 held for four vote windows with one switch.
relock      24,414  Level 1 holding 201 levels of a block and thresholds 28, 70
                    and 100. Lock and release, then 41 symbols dropped and X
                    turned by a quarter at once. Frame loss, relock at the new
                    position, a full vote and block lock again, then reads of
                    every SUM, SCORE and BINS.
tie7        16,163  p = 7 with the true boundary at offset 0. The pilot class
                    ties and candidate 4 (offset 0) wins, margin taken outside
                    the class. Then the data blocks move to offset +4, outside
                    the candidates, and SLICER, WEIGHT, TARGET and LOCK_LIMIT
                    are written with their reset values. Block lock returns
                    at candidate 7 (offset +3), one amplitude early, with a
                    best sum of 414 and a margin of 226. Reads of STATUS,
                    WINDOW, MARGIN and every SUM follow each lock.
tie63       16,170  The same with p = 63, where the boundaries wrap across the
                    period, and data blocks at offset -5 after the writes.
                    Block lock returns at candidate 4 (offset 0), one data
                    amplitude late, with a best sum of 414 and a margin of
                    246.
neg128      23,171  -128 and 0 in every component at a high rate. Acquisition
                    with X = 1, Y = 3, then a drop to a new position with
                    X = 2, Y = 0. Released data compared bit-exactly.
slip        23,514  One symbol dropped after block lock. Frame loss, relock at
                    p-1, a new vote and lock, with the start flag 4 lanes
                    earlier.
rotswitch   29,033  After block lock X turns from 3 to 0 and stays, without
                    frame loss. The fourth pilot after the step makes X
                    unresolved, and block lock and release stop before any
                    beat offered after the step is released. The window that
                    holds the step has too few votes for X = 0, so the next
                    window resolves it, and lock returns on the new rotation.
                    Then Y turns by a quarter, and the misses of Y alone make
                    it unresolved and restart the window before any beat
                    offered after that step is released.
regs        21,213  Reset values, all RW registers written with ones and read
                    back, writes to RO and unlisted addresses ignored. With
                    p = 23 and o_true = +3 the boundaries of offsets -4 to -1
                    lie in the pilot beat and those of offsets 0 to +3, the
                    winner (candidate 7) among them, in the entry beat. After
                    lock, a SLICER write just after the winner opens a block.
                    The first entry after the write holds the cut block of
                    every candidate and does not count, and the next entry
                    counts. Then relock and reads of SUM, WINDOW and MARGIN.
                    Last, a TARGET write and a WEIGHT write, each followed by
                    reads of every SCORE, which keep the scores computed
                    before the writes.
gaps        16,532  Acquisition and release with 17% of cycles invalid, single
                    and in bursts of up to 12, carrying random data.
resets      13,109  Release in progress, a core reset of 8 edges in continuous
                    traffic, then reprogramming and frame lock. The testbench
                    follows with its own register port reset tests.
workload    34,622  Rotation 0 in both polarizations, held for four vote
                    windows. figure_window 11295 to 34000, latency_check 1.
evflags     46,275  EVENTS through every kind of fall: restarts by SLICER,
                    WEIGHT and TARGET writes, resolved_x and then resolved_y
                    lost to quarter turns, and a frame loss by corrupted
                    pilots that counts in all four fields (0x02020601).
evclear     15,773  Clears of EVENTS by writes of any data, one served on the
                    edge that sees resolved_x fall, one on a frame lock fall
                    and one an edge after it.
evsaturate  41,595  258 frame losses, so the frame_lock field saturates at 255,
                    then a clear and one more loss that counts from 0.
evresets    32,715  A core reset alone with every flag high and beats still
                    offered, which leaves EVENTS at 0, then reacquisition and
                    one restart, with EVENTS writes among the testbench's
                    reset trials.
==========  ======  ===========================================================

The sign-off command runs at most twelve runs of one bench, so design.json
holds acquire, noise, relock, neg128, rotswitch, regs, resets, workload and
the four EVENTS runs, and the sign-off configuration runs tie7, tie63, slip
and gaps as an extra bench of the same testbench and cases. Both count for
coverage and mutants, and the extra bench is left out at a release.

The edges at which the model reaches each step are listed below. Block lock is
the E15 edge of the 256th counted entry, and release starts two edges later
when the start beat is in the pilot beat.

==========  ===========  =========  ==========  =============  =======================
Run         Frame lock   Resolved   Block lock  First release  Further steps
==========  ===========  =========  ==========  =============  =======================
acquire     4085         12270      14338       14340          decoy hit 3972, confirm
                                                               failure 3980, pilot hit
                                                               4021
noise       1040         9225       11293       11295
relock      1163         9348       11416       11418          loss 12051, frame 12158,
                                                               block 22411
tie7        1092         9277       11345       11348          block low 12844, block
                                                               15059 at offset +3
tie63       1099         9284       11352       11355          block low 12851, block
                                                               15066 at offset 0
neg128      1098         9283       11351       11353          loss 11786, frame 11895,
                                                               block 22148
slip        1038         9223       11291       11293          loss 11926, frame 12038,
                                                               block 22291
rotswitch   1093         9278       11346       11349          step 11649, unresolved
                                                               11678, block low 11683,
                                                               resolved 25662, block
                                                               27730, release 27733,
                                                               Y step 28133, unresolved
                                                               28166, block low 28171
regs        6138         14323      16391       16394          block 19148 after the
                                                               SLICER write, block low
                                                               20887 after the TARGET
                                                               write
gaps        2048         11847      14365       14367
resets      1095         9280       11348       11350          reset at 11658, frame
                                                               lock 12708
workload    1039         9224       11292       11295
==========  ===========  =========  ==========  =============  =======================

The runs that release data cover every rotation of each polarization with -128
at the pins: X = 0 in workload and rotswitch, X = 1 in acquire, relock, neg128
and regs, X = 2 in noise, relock, neg128, slip and gaps, X = 3 in tie7, tie63,
rotswitch and resets. Y = 0 in neg128 and workload, Y = 1 in tie7, tie63, slip,
rotswitch and gaps, Y = 2 in relock, regs and resets, Y = 3 in acquire, noise
and neg128.

Speed grades
~~~~~~~~~~~~

The bench takes core_clk's period from the sign-off configuration
(``+period_ns``), from design.json at 0.889 ns and from design_1g25.json at
0.8 ns. Every one of the twenty-one runs (the twelve of design.json and the
nine of the extra bench) passes at both periods, with the same cycle counts
and figures, since the bench counts core_clk edges. The sign-off bench check
runs only design.json's twelve: ``signoff run signoff/painter_psa_1g25.toml
--only lock,design,bench`` (lock 2 of 2, design 14 of 14, bench 16 of 16
items) ran them at 0.8 ns before any flow change of release 1.3, and CI
repeats it (``make bench-1g25``). The nine runs of the extra bench run
under coverage and mutants, so CI also takes coverage at 0.8 ns (``make
coverage-1g25``, added in release 1.4). Release 1.3's documents had named
the bench check for all sixteen at 0.8 ns, which it was not. No run failed
because of the bench's own timing at 0.8 ns.

Figures
~~~~~~~

The workload run prints ``FIGURE symbols_per_cycle`` over the figure window,
in which every cycle releases a beat, so the expected value is 8.0. It also
prints ``FIGURE latency_cycles``, the edge at which the demapper samples a
released beat (output edge + 1) less the edge at which the beat was sampled at
the input, which must be 131.

Design review findings
----------------------

The findings of the Painter-PSA design review that a simulation can show are
covered by these runs.

========  ===============================================  ======================
Finding   Case                                             Run
========  ===============================================  ======================
R1        Register crossing under reset                    regs, resets
R2        Window restart after a one-symbol slip           slip, relock, regs
R4        Reset latencies at the pins                      resets
R5        -128 under every rotation                        neg128 and the other
                                                           releasing runs
R6        Ties at p = 7 and p = 63                         tie7, tie63
R7        Acquisition order, rotation switch after lock    acquire, rotswitch
R8        Votes from IN, fixed rotation held four windows  noise
R9        sym_out_data compared                            every run, neg128
========  ===============================================  ======================

Further cases of the review are covered as follows.

===============================================  ======================
Case                                             Run
===============================================  ======================
Valid gaps do not move the start flags           gaps
Relock with a changed quadrant                   relock
Blocks begun before a restart do not count       regs
Core reset during a register transfer            resets
Latency of 131 cycles                            workload
Phase step without frame loss                    rotswitch
===============================================  ======================

The resets run checks that sym_out_valid falls at the fourth edge after
core_rst_n falls and that beats offered at the first three edges after it
rises are dropped. R8 needs a rotation other than 0, so it rests on the noise
run, which holds X = 2 and Y = 3 for four windows. The workload holds rotation
0, which cannot show it.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the runs above catch 49 of the 50 of the current draw. The
survivor is of a kind listed under Surviving mutants. Some runs carry a test
for one kind of mutant.

================================================  ==========  ===============================================
Mutant                                            Run         How it shows
================================================  ==========  ===============================================
CONFIRM failure that leaves the hunt counters     acquire     the pilot would hit five periods early and
                                                              frame lock would come 40 edges early
Hit taken outside HUNT                            acquire     the pilot's count of 5 stands while the decoy
                                                              is in CONFIRM
Top bit of a western lane count                   acquire,    beats with 16 western lanes of level 2 and of
                                                  relock      level 1, read back in SUM, SCORE and BINS
Score stages that reload in every cycle           regs        SCORE reads after the TARGET and WEIGHT writes
Threshold bit 6                                   relock      T2 = 70
Margin test of block lock held passing            marginlock  block lock stays high under a margin limit of
                                                              0xFFFF, and release goes on
Rotation misses of Y without a rotation switch    rotswitch   the Y step, which must stop release
================================================  ==========  ===============================================

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants below change no output for any input sequence, so they survive
whenever they are drawn.

- The open flag of a block (open_q) set instead of cleared by a restart, in
  any candidate. A restart clears the counting flag of every open block and of
  every score in flight, so an entry can count only if every one of its blocks
  was opened after the last restart took effect. The mutant changes the flag
  of one candidate's block, and it can make an entry count only if that block
  was opened before the restart while every other block of the entry was
  opened after it. The candidate's boundary beat must then come before the
  boundary beats of all the others, and it must hold no other boundary. The
  eight boundaries lie in amplitudes 4p to 4p + 7. They all fall in the pilot
  beat, or for p mod 8 = 7 four of them in the pilot beat and four in the beat
  after it, so no candidate is ever alone in its boundary beat. With the flag
  set in candidate 0, 4 or 7 every run passes. With it set in every candidate,
  every run but gaps fails.
- A compare bit of argmin stage 1 (beats) stuck at 0 or 1 in the row of a
  pilot class member that ranks behind another class member of its group of
  four, unless the stuck bit is the row's only comparison with such a member.
  Ranks alternate outwards from offset 0 (0, -1, +1, -2, +2, -3, +3, -4), so
  these are the rows of offsets -1 and -2 in group 0 and of offset -4 in
  group 1. The sums of the pilot class are always equal, so the row's strict
  comparison with a class member of lower rank is never true, and the win
  flag of the row stays 0 whatever the stuck bit holds. Survivor 31 of the
  current draw (beats[14] of group 0, offset -2 against offset +1, stuck at
  1) is of this kind; it was mutant 28 of release 1.0's draw. With that bit
  stuck at 1 by hand, all 16 runs of release 1.1's patched copy passed, and a
  monitor in a copy of the score window saw the pilot class sums differ in no
  cycle of any run.

Release 1.5
-----------

Release 1.5 carries release 1.4.1's EVENTS clear select in its RTL, mends
the register port's service at power-up and the edge at which LOCK_LIMIT is
taken (Painter-PSA specification, Resets and Score window), and reads ID
0x50534133. The bench of record is ``tb/painter_psa_tb.sv``, the testbench
that the sign-off's lock holds, which checks this ID and the EVENTS clear
select; design.json, design_1g25.json and the sign-off configurations' extra
bench run it.

Changes
~~~~~~~

=========  ===================================================================
Part       Change
=========  ===================================================================
RTL        Counter k of psa_events is cleared by clear & (d == 0 | d[k]),
           with d the held write data bits 3:0. psa_regs serves no request
           while its copy of cfg_rst_n (two synchronizer flops in core_clk
           and one register) is low. The score window registers the sum
           test of every group winner beside the margin threshold at argmin
           stage 2, and block lock reads that bit. IDENTIFICATION is
           0x50534133, whose low byte psa_revision takes.
Model      ID_VALUE is 0x50534133, and an EVENTS write zeroes the selected
           counts before the falls of its edge are added.
Unit       Writes of 0, 0xFFFFFFF0, 0xF and 0xFFFFFFFF clear all four, nine
tests      data words clear their own counters, clears that meet falls of x
           and y, and a counter at 255 kept by a clear of the others. The
           register view reads the new ID.
Testbench  The ID default is 0x50534133. The EVENTS writes of the reset
           suite carry random data and are checked against the counters they
           select. The undisturbed write clears all four with bits 3:0 at 0
           or 0xF and is read back.
=========  ===================================================================

Cases
~~~~~

The register run is regs15, which ``model/cases.py`` generates and which
reads ID at edges 200 and 3680; the lock holds it with the other cases. The
four EVENTS runs of design.json (evflags, evclear, evsaturate, evresets)
write EVENTS only with data that selects all four counters or where the
counts are 0. Five runs check the clear select and, the last, the margin
test of block lock, which no other run fails:

===========  ======  ==========================================================
Run          Edges   Content
===========  ======  ==========================================================
evclearall   15,433  A SLICER restart and a frame loss (0x01010201), then a
                     write of 0 that clears all four. A second loss counts in
                     frame alone, and a write of 0xFFFFFFF0 clears it.
evclearone   15,138  A WEIGHT restart, then a write of 0x1 served at edge
                     14447, which counts the falls of x and y after a frame
                     loss. Frame reads 0, x and y 1, and block counts to 2
                     four edges later (0x01010200). Writes of 0x5A5A5A58,
                     0x5A5A5A52 and 0x5A5A5A54 then clear y, block and x one
                     at a time.
evclearedge  25,390  A TARGET restart, a frame loss and a second acquisition
                     (0x01010201), then a write of 0xC3C3C304 served at edge
                     25060 on the second loss's falls of x and y. x reads 1,
                     y 2, frame 2 and block 3 (0x02010302).
evclearsat   51,830  255 frame losses after acquisition (0x010101FF), then a
                     write of 0x6 served at edge 50679, which counts the next
                     frame fall. Frame stays at 255 and block and x read 0
                     (0x010000FF). Writes of 0x8 and 0x1 clear the rest, and
                     one more loss counts 1.
marginlock   14,577  After acquisition at p = 55, a LOCK_LIMIT write with a
                     margin limit of 0xFFFF clears block lock at edge 12324
                     and release stops for 600 edges. The old value written
                     back locks again at edge 13753.
===========  ======  ==========================================================

design.json holds twelve runs. The extra bench
of the sign-off configurations runs tie7, tie63, slip, gaps and the five runs
above, under coverage and mutants only.

Mend tests
~~~~~~~~~~

Two testbenches in ``tests/mend`` check the mends at the top level in
Verilator, which starts every flop and latch from a real 0 or 1. ``make
mend-tests`` runs them on ``rtl/``, and ``make mend-tests-bad`` runs each on
a copy of ``rtl/`` in which a patch undoes its mend, where it must fail with
its own line (``tests/mend/README.md``).

==========  ================================================================
Test        Content
==========  ================================================================
powerup     72 power-ups at random clock phases: 8 with the port holding a
            write of a random value to LOCK_LIMIT, its request level 1 and
            the core's acknowledge 0, released at the minimum lengths with
            the core first, and 64 from fully random states with varied
            reset lengths. Every address is read against its reset value,
            every access that the core serves from core_clk edge 4 on must
            be the host's, no stale reg_ack may appear, and a write made
            during a core reset alone is served once after it.
lock_limit  Full-rate traffic whose window sums are constant once it is
            full (best sum 308, margin 272), with LOCK_LIMIT 0x0000012E.
            32 writes alternate 0x0134FFFF and 0x0000012E at offsets around
            an entry's E14 edge, and at least one of each must be served
            at E14. Block lock must stay low, nothing may be released and
            EVENTS must not count a block fall.
==========  ================================================================

Results
~~~~~~~

The figures below come from CI in a fresh clone at commit 50b9b18 (``make
ci``) and from run 26's sign-off of the routed block at both grades.

=======================  =====================================  ==================================
Check                    1.125 GHz (painter_psa)                1.25 GHz (painter_psa-1g25)
=======================  =====================================  ==================================
Unit tests of the model  103 passed
mend-tests               powerup: 72 power-ups pass
                         lock_limit: 32 writes, 4 at E14, pass
mend-tests-bad           each fails with its own line
lock                     3 of 3                                 2 of 2
design                   14 of 14                               14 of 14
bench (12 runs)          16 of 16 items                         16 of 16 items
coverage (21 runs)       100% of lines and branches             100% of lines and branches
mutants (21 runs)        29 of 30, control 20 of 20             not run
gatesim (run 26)         pass                                   pass
=======================  =====================================  ==================================

The mutant draw sets aside mutants 6 and 22. Its survivor is mutant 31, the
pilot-class compare bit under Surviving mutants. The first draw after the
sum test moved had a control survivor, the margin test of block lock held
passing, which no run failed. The marginlock run was added for it, and the
draw now catches it.
