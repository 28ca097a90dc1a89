Painter-PSA specification
=========================

Painter-PSA finds the frame and the shaping-block boundary of one receive
slice of a coherent optical DSP and passes the aligned symbols to the
demapper. It takes one 256-bit beat of eight dual-polarization symbols per
core_clk cycle (1.25 GHz and 10 GBd, or 1.125 GHz and 9 GBd, by speed grade)
from carrier recovery, delays every beat by
a fixed 131 cycles, and releases beats with per-lane block-start flags once
frame, rotation and block alignment are all locked. The block is hardened
flat on ASAP7 as one level, ``painter_psa``.

Port and register tables are in the interface description (Painter-PSA
interface). This document defines the function, the cycle timing that the
reference model and the testbench rely on, resets, clocking and the
floorplan.

Terms and data
--------------

Lane L (0 to 31) is bits 8L+7 to 8L of a data bus. Lane 4s+c holds component
c of symbol s (0 XI, 1 XQ, 2 YI, 3 YQ), in 8-bit two's complement. Symbol 0 is
the earliest in time.

A *valid beat* is a cycle in which the IN register captures sym_in_valid = 1.
Every counter on the alignment side counts valid beats, never cycles, so gaps
in sym_in_valid are invisible to the alignment. The *beat phase* of a valid
beat is the number of valid beats accepted since the end of the last core
reset, modulo 8. A *period* is the eight valid beats of phases 0 to 7, which
hold 64 symbols and 256 amplitudes. Amplitude index a = 32 x phase + lane
numbers the amplitudes of a period.

Quadrant of a component pair (I, Q), taken from the sign bits:

=========  =========  ========
I          Q          quadrant
=========  =========  ========
I >= 0     Q >= 0     0
I < 0      Q >= 0     1
I < 0      Q < 0      2
I >= 0     Q < 0      3
=========  =========  ========

Rotation by r quarter turns maps (I, Q) to (I, Q), (-Q, I), (-I, -Q) or
(Q, -I) for r = 0, 1, 2, 3, and adds r to the quadrant modulo 4 when neither component is 0 (pilots
never carry 0). Negation saturates, so -(-128) is 127.

Frame
-----

One symbol position p (0 to 63) of every period carries a QPSK pilot in both
polarizations. Position p is beat phase p/8 (the *pilot beat*, pb) and symbol
p mod 8 of that beat, so the pilot occupies lanes 4(p mod 8) to 4(p mod 8)+3.
The pilot of consecutive periods follows a programmed sequence s of 64
entries of four bits (bits 1:0 the quadrant of X, bits 3:2 the quadrant of
Y), so the sequence repeats every 512 valid beats. The differential entry
ds(m) holds (s(m) - s(m-1)) mod 4 for each polarization, with s(-1) = s(63).
A carrier phase rotation adds the same number to every quadrant of a
polarization, so differential quadrants do not change under rotation.

Pilot quadrants are taken from the sign bits of the IN register, before
rotation.

Frame sync
~~~~~~~~~~

The frame sync keeps, for each of the 64 positions h, the previous quadrant
pair prev(h) (4 bits) and a hunt match counter cnt(h) (0 to 6), and shared
registers: the state (HUNT, CONFIRM, LOCK), the tracked position pos, the
sequence index seq (6 bits), the dwell counter (0 to 7), the confirm counter
and the miss counter. All of them reset to 0 and HUNT.

For every valid beat of phase f, and for each symbol i of the beat, position
h = 8f + i has the quadrant pair q(h) and the differential
d(h) = (q(h) - prev(h)) mod 4 per polarization. The beat *matches* at h when
d(h) equals ds(seq). prev(h) then takes q(h) for all eight positions, in
every state.

HUNT
   Each position of the beat counts a match (cnt + 1) or clears its counter.
   A *hit* is a position whose counter reaches 6 (HUNT_MATCHES). The lowest
   hit position of the beat becomes pos, the state becomes CONFIRM and the
   confirm counter clears.
CONFIRM
   On the pilot beat (phase pos/8), a match at pos counts one; the eighth
   (CONFIRM_MATCHES) moves to LOCK with the miss counter at 0. A mismatch
   returns to HUNT.
LOCK
   On the pilot beat, a match clears the miss counter and a mismatch counts
   one. The fourth consecutive mismatch (LOSS_MISSES) is a *frame loss*: the
   state returns to HUNT.

Entering HUNT clears every cnt(h) and the dwell counter in that same beat.
The beat that holds a hit does not count towards CONFIRM, so LOCK comes eight
periods after the hit.

seq advances at the end of each period, that is after a beat of phase 7 has
been compared with ds(seq) (a pilot on phase 7 uses the index before the
advance), with one exception that makes the hunt search all 64 sequence phases: in
HUNT, when a beat of phase 7 brings no hit and the dwell counter is 7, seq
stays unchanged (a *slip*), the dwell counter returns to 0 and every cnt(h)
clears. Otherwise, in HUNT, a beat of phase 7 without a hit advances the
dwell counter. The state that decides between these cases is the one at the
start of the beat, so a beat of phase 7 that leaves CONFIRM or LOCK for HUNT
advances seq. A search therefore dwells eight periods on each sequence
phase, and the worst case over all 64 phases is 4,096 valid beats.

Frame lock is the LOCK state. The pilot of period seq carries s(seq).

Quadrant resolver
~~~~~~~~~~~~~~~~~

The resolver measures the absolute rotation of each polarization. A pilot
*votes* when its beat leaves the frame sync in LOCK, including the beat that
enters LOCK. Its rotation is rho = (q(pos) - s(seq)) mod 4 for X and for Y,
and the vote counter of that rotation (one of four 11-bit counters per
polarization) counts one. The 1,024th vote of a window ends the window: for
each polarization the rotation w with the most votes (ties to the lower w) is
taken if it holds at least 768 votes, and otherwise the previous decision
stands. The counters then clear for the next window. Because a change needs
three quarters of a window, a rotation flips back and forth neither on noise
nor on a window that straddles a phase step.

A polarization is *resolved* once a window has given it a rotation. While it
is resolved, every voting pilot is also compared with the resolved rotation,
and four consecutive pilots of that polarization that measure another rotation
(ROTATION_MISSES) make it unresolved again, without waiting for the window to
end. The rotation of that polarization keeps the last value until a window
end sets one. A carrier phase step that frame sync does not see (it keeps the
differential quadrants) therefore stops release within four periods, which at
full rate is before any beat rotated the old way has left the ring. The window
goes on counting, and a later window end resolves the new rotation by the rule
above. The resolver raises a *rotation switch* when a window end or the pilot
comparison changes the rotation or the resolved flag of either polarization,
the first resolution included. In
every cycle in which frame lock is low, the resolver is held clear: both
polarizations unresolved, rotations 0, counters and window empty. A frame loss
therefore discards the resolved rotation, and block alignment waits for a full
window after relock.

The ROT stage rotates every symbol of a polarization by (4 - rho) mod 4
quarter turns, which undoes the measured rotation.

Slicer
~~~~~~

Each amplitude of the ROT register gets the magnitude m = abs(a), with
abs(-128) saturated to 127, and the level [m >= T1] + [m >= T2] + [m >= T3] (0 to 3),
where T1 to T3 are the 7-bit slicer thresholds. With ordered thresholds this
is the usual four-level slicer.

Blocks and candidates
---------------------

A block is 256 consecutive amplitudes. Every such window holds exactly four
pilot amplitudes, which are not counted, so a block counts 252 levels and
each bin fits in 8 bits. The predicted boundary is the amplitude after the
pilot symbol, B = 4(p + 1) mod 256. Candidate k (0 to CANDIDATES - 1) has
the offset o(k) = k - CANDIDATES/2 and starts its blocks at amplitude index
b(k) = (B + o(k)) mod 256 of every period, which is beat phase
beta(k) = b(k)/32 and lane lambda(k) = b(k) mod 32. Painter-PSA has 8
candidates, so the offsets run from -4 to +3 and the boundaries fill
amplitudes 4p to 4p + 7. They all lie in the pilot beat, except for
p mod 8 = 7, where offsets 0 to +3 fall in lanes 0 to 3 of the beat after
it. The architecture accepts 8 to 24 candidates. Painter-PSA uses 8 because
the score memory must stand upright in the 55 um core, and only the 64-bit
memory (42 um tall) does. The 128-bit memory would have to be turned, and
its pins cannot then be reached by the router.

On the *boundary beat* of candidate k (phase beta(k)), the lanes below
lambda(k) close the running block and the lanes from lambda(k) up open the
next one. The counted lanes of a beat are all lanes except, on the pilot
beat, the four pilot lanes.

The four bins h0 to h3 of a closed block are the numbers of counted levels 0
to 3 in it. The block's score is

   score = min(255, w0 abs(h0 - t0) + w1 abs(h1 - t1) + w2 abs(h2 - t2) + w3 abs(h3 - t3))

with the 4-bit weights w and the 8-bit targets t of the registers. The score
is computed as the block closes, with the weights and targets of that moment,
and keeps its value when WEIGHT or TARGET is written later.

A block *counts* only if it was opened on a boundary beat that carried the
alignment flag (frame lock with both polarizations resolved) and no restart
reached the bins stage between its opening and its close. Scores of other
blocks are computed but marked invalid.

Ties around the pilot
~~~~~~~~~~~~~~~~~~~~~

Candidates whose boundaries fall inside the pilot symbol or just after it
(offsets -4 to 0, the *pilot class*) count the same 252 amplitudes, so their
sums are always equal. Equal sums resolve to the candidate with the offset
nearest zero, then to the lower index. The margin compares the best sum with
the best candidate outside the best candidate's class, where the class of a
candidate outside the pilot class is the candidate alone.

Capture range
~~~~~~~~~~~~~

Because the pilot class counts the same amplitudes, the candidates tell apart
only the boundaries B to B + 3. A true boundary one data amplitude outside
them (offset -5 or +4) is taken as offset 0 or +3, and with the reset values
of the registers block lock is set there, one data amplitude off. For data
of the target composition, the blocks of that candidate differ from the true
ones by one amplitude at each end and score at most 2, so the best sum stays
at or below 512, half the sum limit, and the reference model gives margins of
about 200 to 300 against the margin limit of 64.

Score window
~~~~~~~~~~~~

An *entry* holds one score of every candidate. The entry of a period is
taken on the beat after the pilot beat (phase (pb + 1) mod 8), when every
candidate has closed the block that ended in or next to the pilot beat. An
entry counts only if all its scores count.

The window keeps the entries in a 256 x (8 x CANDIDATES) memory and, for each
candidate, the 16-bit sum of its last 256 counted scores (at most 65,280).
Counted entries are written at address = number of counted entries since the
restart, modulo 256. A fill counter (0 to 256) counts entries since the
restart. The score that leaves the window is read from the memory and
subtracted only when the fill counter is already 256, because the memory
holds unknown data after power-up and after any earlier window.

After each counted entry, the window takes the argmin with the tie rule
above, the best sum and the margin, and sets *block lock* when all of these
hold:

- the fill counter is 256;
- best sum <= the sum limit (LOCK_LIMIT bits 15:0);
- margin >= the margin limit (LOCK_LIMIT bits 31:16).

Both limits of an entry are taken at its argmin stage 2 edge (E14 below), so
every entry is judged against one LOCK_LIMIT value. A write served before
that edge applies to the entry, and a write served at it or later applies from
the next one.

Block lock and the best candidate are evaluated at every counted entry, so a
later entry can clear lock or move the boundary.

Restarts
~~~~~~~~

A *restart* clears the window (sums, fill counter, address, block lock, best
candidate, best sum and margin), every score in flight, and every open block's
counting flag. Its causes:

- a frame loss;
- a rotation switch, including the first resolution after frame lock;
- a write to SLICER, WEIGHT or TARGET, even of an unchanged value;
- a core reset.

While frame lock or the resolved rotation is missing, no block counts, so the
window stays empty. Block alignment therefore follows frame sync and rotation
in that order.

A restart travels with the level stream: it is marked on the beat that the
ROT stage captures right after its cause and takes effect when that marker
reaches the bins stage. The first block that can count is the first one
opened after the restart takes effect, so every counted level was rotated and
sliced with the new settings.

Release
-------

The ring delays every beat, valid or not, by a fixed number of cycles, and
carries its valid bit along. The formatter knows the beat phase of each beat
that leaves the ring, because it counts valid beats exactly as the input side
does.

For a beat leaving the ring with valid = 1 and phase f, with block lock L, the
best candidate k* and the pilot position p (register values two edges before
the OUT edge, see Timing), and b* = (4(p + 1) + o(k*)) mod 256:

- the beat is a *start beat* if f = b*/32;
- a start beat is released when L = 1, and then sym_out_start has the single
  bit b* mod 32 set;
- any other beat is released when L = 1 and the last start beat was released;
- a beat with L = 0 is never released, and a start beat with L = 0 stops
  release until the next released start beat.

The formatter keeps one *release flag*, which only start beats change: a
start beat sets it to L. A beat is released when it is a start beat with
L = 1, or another valid beat while the flag is set and L = 1. STATUS bit 3
reads the flag ANDed with the current block lock.

A released beat appears with sym_out_valid = 1, its data (rotated by the
ROT stage) on sym_out_data and its flags on sym_out_start. In every other
cycle sym_out_valid is 0, sym_out_start is 0 and sym_out_data keeps the last
released beat. Release thus begins with the beat that holds a block start, and
stops in the cycle after block lock falls.

Timing
------

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The block accepts one beat in every cycle (8 symbols per cycle). A beat
sampled at the input pins on core_clk edge 0 is sampled by the demapper at
edge 131: the IN register captures it at edge 0, the ROT register at edge 1,
the ring writes it at edge 2 and reads it at edge 129, and the OUT register
drives it from edge 130. The pin-to-pin latency is therefore 131 cycles, and
up to five more stages fit within the bound of 136.

Alignment pipeline
~~~~~~~~~~~~~~~~~~

Edges are counted from the edge E0 at which the IN register captures a beat.
Every stage advances in every cycle and carries a valid bit, so a beat keeps
these offsets whatever gaps follow it.

=====  ===============================  ==========================================
Edge   Register                         Content
=====  ===============================  ==========================================
E0     IN                               beat, valid, beat phase
E1     ROT                              rotated beat, alignment flag, restart marker
E1     pilot taps                       eight quadrant pairs from IN
E2     level bus                        32 levels from the slicer; ring write of ROT
E2     pilot taps near the frame sync   copy
E3     level bus, group copies          one copy for each group of candidates
E3     frame sync                       prev, counters, state, pos, seq
E4     counts                           per candidate, level counts split at lambda(k)
E4     quadrant resolver                votes, rotations, resolved flags
E5     bins                             running bins, closed-block bins
E6     score stage 1                    abs(h - t)
E7     score stage 2                    products with the weights
E8     score                            saturated sum, valid, counting flag
E9     entry                            all scores, when the beat was the entry beat
E10    memory read                      old entry at the window address
E11    old scores                       read data, or 0 while the fill counter < 256;
                                        memory write of the entry
E12    sums                             sum + new - old, fill counter, address
E13    argmin stage 1
E14    argmin stage 2                   best candidate, best sum, margin
                                        threshold, sum test (LOCK_LIMIT)
E15    block lock                       block lock, best candidate
=====  ===============================  ==========================================

The cause of a restart is a one-cycle pulse that rises at edge c: the frame
sync's loss at its E3 edge, the resolver's switch at its E4 edge, or the
register write at the edge that serves it. The ROT register marks the beat
that it captures at edge c+1, and the restart takes effect at edge c+5 in
the bins, score, entry and window stages at once. A beat in the bins stage at
that edge is not counted, and a block that it would open does not count.

A rotation that changes at edge c applies to the beat that ROT captures at
edge c+1. The ingress copies the slicer thresholds one edge after the register
file, so thresholds written at edge c slice the beat that ROT captured at edge
c+1. The resolver, one stage behind the frame sync, sees frame lock fall one
edge after it falls, and clears then. A beat in the bins stage at the restart
edge still adds to the running bins, which the next boundary overwrites, but
its block does not count.

Timing of the formatter
~~~~~~~~~~~~~~~~~~~~~~~

The OUT register at edge n uses block lock, the best candidate and the pilot
position as they stood after edge n-2, so the formatter can register them
near the south row.

Clocks and modes
----------------

=========  ===========  =================================================
Clock      Period       Use
=========  ===========  =================================================
core_clk   0.889 ns     everything but the register port's front end
cfg_clk    4.0 ns       register port front end, asynchronous to core_clk
=========  ===========  =================================================

In func mode scan_en is 0. In shift mode both clocks run at 10 ns and scan_en
is free. Registers are clocked through clock gates whose test enable is
scan_en. Every flop is on one of eight scan chains, the cfg_clk flops on a
chain of their own.

Register crossing
~~~~~~~~~~~~~~~~~

The register port is a four-phase level handshake between a front end in
cfg_clk and the register file in core_clk. Every signal that crosses passes a
two-flop synchronizer, or is held stable while a synchronized signal
qualifies it.

1. The front end accepts reg_req when it is idle and the synchronized core
   acknowledge is low. It captures reg_we, reg_addr and reg_wdata and raises
   its request level.
2. The core serves the access at the first edge at which its synchronized
   request is high, its acknowledge is low, it is out of reset and it sees
   cfg_rst_n high (Resets). A write
   takes effect at that edge. Read data is captured at that edge (0 for a
   write). The acknowledge rises.
3. The front end, on seeing the acknowledge high while the synchronized
   core-in-reset flag is low, loads reg_rdata, pulses reg_ack for one cycle
   and drops its request level.
4. The core clears its acknowledge whenever its synchronized request is low.
   The front end becomes idle once the acknowledge is low and reg_req has
   been seen low.

The core's acknowledge register is not reset. It is cleared only by a low
request, so a core reset during a transfer cannot make the core serve the
same access twice.

Resets
------

Each reset pin is asserted asynchronously, synchronized by two flops in its
own clock domain and registered once more in each unit. Only control state is
reset. Datapath registers carry valid bits instead, and every clock gate ORs
its domain's reset into its enable, so gated registers are reset too. The
latencies below count rising edges of the reset's own clock, edge 1 being the
first after the pin changes, with the pin changed at least a setup time before it. At power-up with the
pin already low, the first edge is edge 1.

=======================================  ==================  ==================
Event                                    core_rst_n          cfg_rst_n
=======================================  ==================  ==================
Registers take their reset values        at edge 4           at edge 4
Outputs may still change normally        edges 1 to 3        edges 1 to 3
After release, inputs are ignored at     edges 1 to 3        edges 1 to 3
First input sampled after release        edge 4              edge 4, and reg_req
                                                             is taken only after
                                                             it has been sampled
                                                             low at edge 4 or
                                                             later
Minimum low time at the pin              8 core_clk cycles   4 cfg_clk cycles
=======================================  ==================  ==================

Core reset alone
   The alignment side, the ring's valid line, the formatter and the
   register file return to their reset state, so sym_out_valid is 0 from edge
   4 until a new acquisition is complete, and every register reads its
   default. Beats offered before edge 4 after release are dropped. An access
   that the core served before the reset took effect was performed and is
   then undone by the reset of its register. Its acknowledge reaches reg_ack
   either before the cfg side has seen the reset or after the reset has ended,
   once. An access that the core had not yet served waits while the core is
   in reset (the cfg side withholds reg_ack while the core-in-reset flag is
   high) and is served after the reset, once. The minimum length makes the
   core-in-reset flag visible to cfg_clk.
Cfg reset alone
   The front end returns to idle with reg_ack low, and accepts a new request
   only after the acknowledge of the old one has fallen and reg_req has been
   seen low, so a request that the host holds through the reset is not taken
   twice. An access in flight when the reset takes effect may already have
   been performed by the core, and is never acknowledged. The core serves no
   request while cfg_rst_n is low, from core_clk edge 4 after the pin falls
   until edge 4 after it rises, at which it can serve again (a synchronizer
   of cfg_rst_n in core_clk and one more register). The core side is
   otherwise not disturbed.
Both together
   Both of the above. No access is performed twice, no stale acknowledge
   remains, and neither side waits for the other after both resets end. At
   power-up the front end's request and held access are random until its
   reset has acted at cfg_clk edge 4, and the core, at its minimum length,
   leaves its own reset first. It serves nothing until it has seen cfg_rst_n
   high, one stage later than the request, so only accesses that the host
   made after both resets are performed. Before the core's reset acts, at
   edges 1 to 3, its state is random too, and whatever it does then is
   undone at edge 4.

Constraints
-----------

constraints/func.sdc and constraints/shift.sdc hold the two modes. Both are in
ps and fF, and both take the core_clk period from PSA_CORE_PERIOD_PS (Release
1.3 speed grade), so a bound of a period is 889 ps at the 1.125 GHz grade and
800 ps at the 1.25 GHz grade. The port delays count from the mean clock arrival at the
registers, which the sign-off command's at_mean_arrival resolves once the
tree is built. Every exception is listed below with the endpoints it covers
at SS, as the sign-off command counts them (the covers lines of its audit).

======================================================  =====  =====  ==========================================
Exception                                               func   shift  Why it holds
======================================================  =====  =====  ==========================================
max delay of a period from the reset pins               2      2      each pin enters a two-flop reset
                                                                      synchronizer of its own clock
no hold from core_rst_n and cfg_rst_n                   2      2      the synchronizer resolves the pin
max delay of a period, cfg_clk to core_clk              486    486    every crossing is a synchronized level or
                                                                      data held by the handshake
max delay of a period, core_clk to cfg_clk              34     34     as above
no hold from cfg_clk registers to core_clk              486    486    the clocks have no common edge
no hold from core_clk registers to cfg_clk              34     34     as above
max delay of a period from scan_en to cfg_clk                  85     scan_en settles before the chains shift;
                                                                      its 85 cfg_clk pins take it like a crossing
no hold from scan_en to cfg_clk                                85     as above
======================================================  =====  =====  ==========================================

Both modes set a maximum fanout of 32 (Release 1.2 recovery), which every
net of the block meets: the clock gates and leaf buffers drive at most 16
registers, the scan_en leaves 24 pins, and repair_design buffers the reset,
level bus and configuration nets to the limit from placement on.

In func mode the crossing exceptions are written from clock to clock and in
shift mode from the registers of each clock. The two cover the same
endpoints in func mode, where scan_en is held at 0 by case analysis. In shift
mode scan_en is timed against core_clk, which clocks all but 85 of its 4,884
pins. The counts come from the sign-off run of run 08 and equal those of an
early run on the placed database.

Floorplan
---------

The block is a strip with a 4:1 outline whose size is fixed at RTL freeze so
that cells and macros fill 52% of the core. Carrier recovery lies to the
north and the demapper to the south, so the strip cannot grow in height.
Symbols enter on the north edge and leave on the south edge in lane order,
lane 0 westmost, with the valid pins at the middle of each edge. The register
port, both clocks, both resets and scan sit on the west edge.

==========================  ====================================================
Region                      Contents
==========================  ====================================================
North row                   IN and ROT registers, rotation, slicer, as ordered
                            bit slices under their pins
South row                   ring read stage, formatter and OUT registers, as
                            ordered bit slices over their pins
West end (about 45 um)      register port, register file, synchronizers, frame
                            sync, quadrant resolver, around ring 0
Score memory                upright (R0), centred on the strip 2 um above the
                            south row, its pins facing west
Score window logic          between the score memory's pins and the tiles
Rings                       upright in the middle band, pins towards their lanes;
                            rings 0 and 3 near their quarter centres, rings 1 and
                            2 at the outer sides of quarters 1 and 2
Candidate tiles             in offset order west to east, each with the same
                            relative placement
==========================  ====================================================

Macros keep 2 um halos. A script places the slice registers (IN, ROT and OUT
of each lane, and each candidate's bins, score and level registers) before
global placement, and at least 98% of them must stay within 1 um of their
planned sites after detailed placement and after routing.

Sizes and margins
~~~~~~~~~~~~~~~~~

The ring needs 131 - 3 = 128 entries of 256 bits, so four 128 x 64 memories
of one lane group each. The score history needs 8 x 8 = 64 bits a word and
256 words, which is exactly one 256 x 64 memory (16.72 x 42 um).

The core is 227.34 x 55.08 um (die 229.5 x 57.24 um), fixed at RTL freeze.
Up the middle of the strip it holds the south row (2.2 um, three rows of OUT
registers and their logic), the score memory with its halos (46 um), the
candidate registers' band (eight rows) and the north row (4 um), with
0.2 um to spare. Each memory is placed on a 0.048 um step of the die, so
that every pin (0.060 + 0.288 k um above the macro's origin) lies on an M4
track. A stage
has about 720 ps for logic and wire after
clock-to-output, setup, 27 ps of uncertainty and 5% derating, and a buffered
wire across the whole strip takes about 250 ps, so every path that crosses
the strip (level bus, configuration, pilot taps, lock to the formatter) is
given a stage of its own.

Clock tree
~~~~~~~~~~

Each clock pin drives a BUFx16f beside it, which feeds the root of the
clock's tree in the middle of the strip. The clock gates are the tree's leaves
for the registers behind them: each gate is split by place into copies that
drive their registers directly (Release 1.2 recovery). core_clk's tree is
built by the tree builder from the clock port only, as an H-tree of LVT
buffers, with the ungated registers in leaf clusters of at most 16 within
20 um and the gates clustered eight to a buffer within 20 um, and clock
wires estimated on M5. The memories' clock
pins are taken off before the tree is built, and each memory then gets a
BUFx12f leaf of its own, fed from the branch that feeds the nearest ungated
leaf.

Every leaf buffer further than 3 um from the centre of its registers is
moved there, an ungated register that the tree builder left on a trunk
buffer or on a leaf of fewer than four joins the nearest full leaf, and a
gate or leaf buffer whose registers arrive more than 4 ps before the mean is
sized one step down, at most twice. No delay buffer is added. The registers
at the IN and OUT rows are then moved to the leaf, within 25 um, whose
arrival is nearest the mean, and the scan chains are stitched again leaf by
leaf in falling order of arrival.

Release 1.0's tree, for comparison (run 08):

=========================================  =============  =============
core_clk, run 08, extracted                SS             FF
=========================================  =============  =============
Mean insertion delay at the registers      308.4 ps       194.0 ps
Register spread, min to max                56.8 ps        43.7 ps
Register spread, 5th to 95th percentile    23.4 ps        16.8 ps
IN and OUT rows, worst from the mean       14.7 ps        12.2 ps
Worst clock-pin slew at TT                 42.0 ps
=========================================  =============  =============

Power grid
~~~~~~~~~~

M1 and M2 follow the rows. M5 (0.12 um) and M6 (0.288 um) straps run on a
5.4 um pitch, M7 on 21.6 um, M8 on 10.8 um and M9 on 21.6 um, each 1.6 um
wide on M8 and M9, with cut pitches above M6 that the kit's rules need. Over
the memories, M5 straps on a 2.16 um pitch cross their M4 supply rails. The
block's supply pins are its M9 straps. The static IR drop of run 08 is
1.66% of VDD (11.6 mV) at the worst rail, beside ring memory 2, against the
3% budget.

Scan
~~~~

Every flop is an SDFH, whose only output is QN, so every link inverts. The
cfg_clk flops (83) form chain 0 and the core_clk flops seven chains of 674
in columns west to east. A synchronizer's first stage is always followed by
its own second stage and never ends a chain. The stitch places a BUFx2 beside
each scan_in pin and starts its chain there, and each scan_out pin has a
buffer of its own. Once the tree is built, each chain is stitched again leaf
by leaf, in falling order of leaf arrival (Release 1.2 recovery).
scan_en reaches 4,884 pins through a tree planned after global placement:
256 BUFx6f leaves of at most 24 pins, 32 BUFx8 and 4 BUFx12f above them and
a BUFx16f at the port, with four BUFx6f leaves of their own for the 85
cfg_clk pins.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1cce423 for release 1.4, which readies the base
layers for changes in metal alone: the revision field (psa_revision) and one
kept module a counter in EVENTS (psa_event_counter), with release 1.3's
function. It was first frozen at c3181f3 (release 1.0) and again at 36ef7d8,
which carries release 1.1's signed-off change, the EVENTS register, into the
source after release 1.1 had added it as a post-route functional ECO of
release 1.0's database (commit 7c187af). Release 1.4.1's change is a patch
in eco/, applied to a copy, and leaves the RTL as it is. CANDIDATES is 8.
Synthesis of release 1.3's RTL gave 36,114 cells (4,801 flops, 119 clock
gates and 5 memories), with 4,724.8 um2 of cells and 1,788.0 um2 of
memories. Release 1.4's gave 36,585 cells with 4,770.7 um2 of cells, 1.0%
more, and mapped fewer paths to SLVT cells (5,023 against 6,773), in the
synthesis of that release. The mapping of the whole flat block moves by up
to 130 um2 when a few gates change anywhere in it (Release 1.5). Both lie in the frozen core of 227.34 x 55.08 um
(die 229.5 x 57.24 um, 4.01:1), whose 52% starting utilization was set at
the first freeze. A later change of the RTL needs a reason from a report, a
review or a failing test, given in its commit.

Release 1.2 recovery
~~~~~~~~~~~~~~~~~~~~

Release 1.2 has release 1.1's function, ports, pins and outline, with the
EVENTS register in the RTL (RTL freeze below). It recovers power and area
that the clock tree, hold repair and the closure stage of releases 1.0 and
1.1 left behind, each at its cause. Its targets are goals of the sign-off
configuration: setup slack of at least 9.8 ps at SS (release 1.0's), power
of at most 42.0 mW on the workload (release 1.1: 43.31 mW, of which 28.1 mW
is in the memories) and cell area of at most 5,400 um2 (release 1.1:
5,569.6 um2). The project's own scripts hold the final netlist to at most
1,150 hold buffers and the routed core_clk insertion spread at SS to at most
40 ps, within 10 ps of the balance estimate.

Clock structure. In release 1.0 each of the 118 clock gates (ICGx1) fed a
subtree of its own, with two to four buffer levels below the gate, and the
tree builder put 1,104 buffers into core_clk. The gated registers arrived
later than the ungated ones, and the balance step delayed the early branches
with BUFx4 cells up to the 90th percentile. In release 1.2 the clock gates
are the leaves. After global placement the registers of each gate are split
by place into the fewest groups of nearly equal count that hold at most 12
registers and span at most 40 um (width and height added). A group keeps six
registers or more unless it would span more than 80 um. Each group gets a
copy of the gate (same clock, enable and test enable) at its centre, whose
drive follows its load at 0.7 fF a register and 0.18 fF a micron of span:
an ICGx1 up to 4 fF, an ICGx2 up to 8 fF, an ICGx3 up to 12 fF and an ICGx4
above, so that every gate takes about 35 to 40 ps at SS. The tree is built
from the clock ports only, so no buffer goes below a gate, and the gates are
clustered eight to a buffer within 20 um. A gated register and an ungated
one then both sit one cell below the tree's last level. The tree builder
now and then leaves an ungated register on a trunk buffer or on a leaf of
one to three registers, up to 60 ps early, and each such register joins the
nearest leaf of four or more within 30 um. The balance step then sizes a
gate or a leaf buffer one step down where its registers arrive more than
4 ps before the mean, at most twice, and adds no delay buffer, since one
step up gains less than 1 ps at these loads. The memories keep their own
leaves.

Hold. A scan link that is launched by a later leaf and captured by an
earlier one needs no hold buffer. Once the tree is built, each chain keeps
its flops and is stitched again leaf by leaf, the leaves in falling order
of mean arrival, in bands of 6 ps taken nearest first. Only a link inside a
band can be captured later than it is launched, by at most 6 ps, which a
flop's clock-to-output covers. The remaining misses are repaired with the
HB delay cells free (one HB1xp67 adds about 10 ps at FF, two or three
buffers' worth).

Power recovery. After setup repair at the clock tree stage, paths with more
than 40 ps of setup slack at SS are downsized and moved from SLVT to LVT.
Release 1.0 lost about 25 ps of setup slack between the clock tree stage's
estimate and sign-off, and the release keeps 9.8 ps, which sets the 40 ps.
The SLVT share stays under its cap of 28%.

Fanout. Both modes set a maximum fanout of 32, so that sign-off judges every
net. It is twice a register leaf cluster and leaves 8 pins over a scan_en
leaf (24 pins), the largest planned fanout. Nets above it are buffered by
repair_design from placement on. In release 1.1 the largest nets were 84
loads on placement repair buffers of the level bus.

Scan inputs. The stitch places a BUFx2 beside each scan_in pin and starts the
chain from it, so no flop hangs on a port.

Closure stage. The stage extracts the routed block in a session of its own,
repairs against those parasitics, legalizes only new and resized cells, and
routes again only the nets whose pins changed and the untouched nets whose
M1 or M2 guides cross a new or resized cell. It reports both counts and its
route time, against release 1.0's full route of 31 minutes at 14 threads.
The filled block is written first and extracted for the stage's report in
a session of its own, since extraction rewrites the wires that it reads
(review case E13).


Release 1.3 speed grade
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is one die sold in two grades. The 1.25 GHz grade carries
10 GBd a slice (160 GBd a chip) with core_clk at 800 ps, and the 1.125 GHz
grade is release 1.2's 9 GBd at 889 ps. Function, cycle behaviour, latency
(131 cycles, 104.8 ns at 800 ps), ports, pins and outline are release 1.2's.
The flow closes the block at 800 ps, and the same routed database is signed
off at both periods.

The core_clk period is one variable of both SDCs, PSA_CORE_PERIOD_PS in ps.
flow/config.mk sets it to 800 for every stage and for the project's scripts,
and each sign-off configuration sets it in its modes:
signoff/painter_psa.toml at 889 and signoff/painter_psa_1g25.toml at 800.
An SDC read without it stops. The faster grade's design file,
design_1g25.json, is design.json with core_clk at 0.8 ns, written by
scripts/grade_design.py, so that its testbench runs take +period_ns=0.8.
The crossing and reset bounds are one core_clk period at each grade. The port
budgets are absolute (310 ps on sym_in, 356 ps on sym_out, 2.0 ns on the
register port), since the neighbours keep their timing at the faster clock.

At 800 ps a stage has about 630 ps for logic and wire after clock-to-output
(about 75 ps at SS), setup, 27 ps of uncertainty and 5% derating of the data
path, against 720 ps at 889 ps. The sym_in path keeps about 440 ps after its
310 ps and the sym_out path about 400 ps after its 356 ps, both over wires
under 5 um.

Path classes at 800 ps
""""""""""""""""""""""

Run 17 built release 1.2's RTL and flow at 800 ps. The table gives each
class of setup path at SS on a global route of the clock tree stage's
database, before the global route stage's own repair.

=======================================  =======  ========  ========  =============================================
Class                                    WNS ps   TNS ps    Failing   Cause
=======================================  =======  ========  ========  =============================================
Reset to clock-gate enables (unit to     -68.0    -1,776    82        the core's registered reset, one flop after
unit)                                                                 synthesis, reaches 420 gate enables across
                                                                      the strip, each checked at its gate's clock
                                                                      pin, one gate delay ahead of the registers
Frame sync advance to sequence index     -53.0    -197      6         16 levels, 82% cell delay
Candidate configuration to score         -51.0    -3,481    192       group weight and target registers behind a
(product_q, distance_q)                                               late gate, through placement buffers to four
                                                                      candidates (a BUFx2 at 19 loads, 140 ps)
Candidate count stage (west_q, east_q)   -48.4    -869      44        13 to 16 levels, 95% cell delay
Slicer levels                            -39.8    -245      13        threshold compare, 12 levels
Score window sums                        -38.1    -219      10        16-bit add and subtract
Frame sync confirm, dwell, empty count   -27.1    -162      14        state machine decisions
Argmin                                   -16.1    -33       7         two comparator levels a stage
Level bus fan-out                        -3.7     -4        1         one stage of wire
Crossings                                -0.1     0         1         bound of one period, now 800 ps
IN and OUT rows, memory reads and        met      0         0         short wires, memory clock-to-output
writes
Shift mode                               met      0         0         10 ns clocks
=======================================  =======  ========  ========  =============================================

On the twenty worst paths the capture clock arrives 24 to 84 ps before the
launch clock, with derates. About 25 ps of that is the 5% derate on the part
of the tree that the two registers do not share, and the rest is imbalance
that the clock tree stage's placement estimate does not show. On a global
route the ungated registers arrive about 22 ps before the gated ones, and
the gates at the west end of the strip 20 to 38 ps after the mean. Every
class is cell delay first (80 to 97% of the data path), and none is over its
stage's wire budget. The global route stage repaired every class within its
10 ps margin (157 cells resized, 112 of them to SLVT, and 68 buffers), so the
classes need the repair at the right clock, not new stages.

Plan
""""

The plan below was reviewed before the first full run (Design review, Release
1.3 speed grade review). Run 17 carried release 1.2's flow through routing, the closure stage and
sign-off at both periods. Its routed block passed sign-off at 800 ps with
+3.9 ps of setup and at 889 ps with +92.9 ps, drew 45.78 mW on the workload
at 1.25 GHz and 41.27 mW at 1.125 GHz, and held 840 hold buffers, so release
1.2's repair at 800 ps closes every class. The global route stage repaired
all 717 endpoints within its 10 ps margin (157 cells resized, 112 of them to
SLVT, and 68 buffers), and the closure stage read +0.1 ps on its extraction
before its repairs and +3.9 ps after them. The plan therefore keeps that
repair and its margins, and aims its changes at the two causes that the
classes share and at the routed clock spread (67.3 ps at SS in run 17).

Clock balance on a global route (every class, and the spread target). The
clock tree stage's placement estimate put the spread at 43.4 ps, where a
global route of the same tree put it at 71.7 ps and the routed block at
67.3 ps, with the ungated registers 20 ps before the gated ones and the
gates at the west end 20 to 38 ps after the mean. The tree is therefore
balanced on arrivals from a global route, made in a session of its own
during the clock tree stage, and the spread target's estimate is made the
same way. Each branch is balanced against the mean of its own kind: early
branches are sized down and tree buffers whose gates are late sized up, a
round at a time, a size kept only while its registers see at most 55 ps of
clock slew at SS, and a round that widens the spread is taken back. The
ungated registers are left about 20 ps ahead of the gated ones, because most
failing paths start on an ungated register and end on a gated one or on a
gate's enable, and that offset is useful skew for them. Leaves over 60 ps of
clock slew at SS are split in two before the balance, where the closure
stage used to put a buffer below them after it. The expected gain is 15 to
25 ps of routed spread, which leaves the 40 ps target at risk by about the
ungated offset.

Group configuration placement (configuration to score). Group 1's weight
and target registers were placed at the west end, 150 um from candidates 4
to 7, so the wire fell in the same stage as the 13-level multiply. The slice
plan now puts each group's 48 registers in two rows under the middle of its
four tiles, so the long wire falls in the stage from the register file,
which holds no logic. The expected gain is 30 to 60 ps on that class at
global route, which the repair then need not buy with SLVT cells.

Repair at 800 ps. Setup is repaired at the clock tree stage, at global route
and in the closure stage at the grade's period with release 1.2's margins
(10 ps, 10 ps and 15 ps).

Vt. The SLVT cap of 28% leaves about 7,000 cells over release 1.2's 8.8%
(3,332 of 37,970). Repair swaps Vt before it sizes, and power recovery moves
paths with 40 ps to spare back to LVT.

Power. The 1.25 GHz grade may draw 46.0 mW on the workload, release 1.2's
41.31 mW scaled by the clock. Leakage (0.73 mW at TT, 0.65 mW of it in the
memories) does not scale, so the die may spend about 0.17 mW more switching
power than release 1.2 at 889 ps. Run 17 drew 45.78 mW at 1.25 GHz. Every
cell that the plan adds is counted against the remaining 0.22 mW:

==========================================  ====================================
Change                                      Cost at 1.25 GHz
==========================================  ====================================
Split leaves (one ICG copy each)            about 1.5 uW a copy
Balance resizing                            downsizing saves, upsizing trunk
                                            buffers costs a few uW each
Group configuration placement               saves repair buffers on 192 paths
==========================================  ====================================

Port skew. Sign-off's port skew limit is 5% of the period or 30 ps, 40.0 ps
at 800 ps against 44.45 ps at 889 ps. Release 1.2's worst port register was
31.9 ps from the mean at SS.

Not planned. The clock trunk is not held to M6 and M7: run 17's global route
lost 64 ps of setup when it was (-132.4 ps against -68.0 ps), because M6 is
the only horizontal layer that crosses the score memory. No delay cells are
put at the top of the ungated subtree, since that moves the useful offset
above away from the failing classes (with run 17's data paths, one BUFx4
there moves the enable class from -68 ps to between -90 and -104 ps). The core's reset is kept as one flop,
since the repair met its class at every stage of run 17. No RTL change,
multicycle path or other useful skew is planned.

Outcome
"""""""

Release 1.3 is built with release 1.2's flow at 800 ps, as run 17 was. The
clock balance on a global route and the group configuration placement were
tried at the clock tree stage and in run 18 (runs/r18_clock_attempts.rst)
and are not in the release flow: none brought the spread on a global route
under 40 ps, the within-kind balance left the ungated leaves 20 to 41 ps
ahead, since they cannot be slowed by sizing without breaking the 55 ps slew
bound, and run 18's global route stage ended 20.9 ps short. The release keeps
from this work the clock guide report after global route, the spread
target's estimate on a global route of the clock tree stage's database, the
hand-off SDC for each grade and the period variable. The routed spread
target stays open in signoff/pending with its best figure and cause.



Release 1.4 spare cells and revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.3's block with base layers that are ready for a
change in metal alone: clusters of spare cells spread over the strip, and a
revision field in ID that metal can set. Function, cycle behaviour, latency
(131 cycles), ports, pins and outline are release 1.3's, and ID reads
0x50534131. The sign-off goals are release 1.3's at both grades, with the
spares counted in cell area and power.

Likely changes
""""""""""""""

A metal revision of this block is most likely a change of a register field
or its decode (a clear, a mask, an enable, a new value on a read), a term of
a state machine (frame sync, score window lock, restarts), or a threshold
compare. Each is a few gates between registers that already exist: an
address or data bit with a write strobe, two or three product terms, an
equality bit, or a polarity. A new state bit needs a flip-flop, and a
constant needs a tie cell.

Spare mix
"""""""""

Each cluster holds 19 cells, all LVT, the Vt of the flip-flops and the
clock tree:

=========================  =====  ===========================================
Cell                       Count  Use
=========================  =====  ===========================================
INVx1                      2      polarity, a pin's inversion
BUFx2                      1      drive, a delay on a short hold path
NAND2x1                    2      decodes, enables
NOR2x1                     2      decodes, zero tests
AOI21x1                    2      a strobe gated by one of two terms
OAI21x1                    2      the same with inverted inputs
AOI22x1                    1      a two-input select, two product terms
OAI22x1                    1      the same with inverted inputs
XOR2x1                     1      a bit flip, an inequality bit
XNOR2x1                    1      an equality bit of a compare
DFFHQNx1                   1      a state or pipeline bit
TIEHIx1                    1      a constant one
TIELOx1                    2      hold the cluster's inputs low
=========================  =====  ===========================================

The two tie-low cells each hold about half the inputs (17 and 20), under the
fanout limit of 32, and either can also give a change a constant zero. The
flip-flop's clock and data are tied low like every other input. Outputs are
left open. A flip-flop used by a change must be joined to a clock leaf,
which changes the clock tree, so a change is planned in gates first.

Spacing
"""""""

A spare drives its loads through the wires of the change. An x1 gate at SS
takes about 20 ps into a few fanouts, and a 30 um M2 to M4 wire adds about
15 to 25 ps, so a change of four or five gates a path with two such wires
costs about 150 ps. The register and configuration paths that such changes
touch have far more than that to spare in an 800 ps cycle (the register
port's write data are held for many cycles and bounded at one period), and
a state machine term of about two gates costs about 60 ps. Every register
is therefore held within 30 um (Manhattan) of a cluster that holds every
kind of the mix, measured to the cluster's centre.

The clusters stand in two rows 10 um inside the core's lower and upper
edges. The lower row has eight, in the middle of eight columns of 28.4 um,
and the upper row nine, at the column edges. A point of the core is then at
most 10 um from its row and half a column (14.2 um) from a cluster, 24.2 um,
or in the middle band 17.5 um from both rows and a quarter column (7.1 um)
from a cluster, 24.6 um. A cluster planned inside a memory (with 3 um of
clearance) moves to the nearest of the memory's four sides, and the plan is
checked against 27 um over the free core before it is placed. The 17
clusters hold 323 cells, 0.85% of about 38,000 (limit 1.5%). A compare of
two fields takes an XOR2 or XNOR2 a bit, two a cluster, so a compare wider
than four bits reaches beyond the nearest two clusters.

Placement
"""""""""

The spares are created and placed by flow/spares.tcl in the hook before
global placement, right after the slice registers, so that each cluster
stands at its planned point and global placement spreads the logic around
it. Placed after global placement they would displace logic in
legalization. Each cell takes the free site nearest its cluster's point,
rows nearest first, outside the macros' clearance and outside every row that
holds a slice register, with one free site on each side for pin access, so
the slice-site check holds. Every spare is locked, and all but the
flip-flops are dont_touch, as are the tie nets, so that no later stage
sizes, moves, removes or buffers them. A dont_touch flip-flop stops the
clock tree builder, and no repair reaches a flip-flop that no path reaches.
Their supply pins are joined before dont_touch is set, since global_connect
skips dont_touch cells. The spares' leakage at TT is about 0.25 uW
(report_power with their inputs low), a thousandth of the 0.22 mW that
release 1.3 left under the 1.25 GHz grade's limit.

scripts/check_spares.tcl measures the placed and the routed block: the
spares' share of the cells, the mix of every cluster, that every spare input
is on its cluster's tie nets and every output open, that the spares are
locked, that each revision pair stands within 2 um, and the worst register
distance to a complete cluster. It fails on
a copy with the cluster left out whose absence moves the registers
furthest.

Revision field
""""""""""""""

The low byte of ID is the metal revision. In psa_revision each bit has a
pair of tie cells, a TIEHIx1 and a TIELOx1, and its net is joined to the
cell that gives the release's value (0x31 in release 1.4). A change in metal
moves a bit's net from one cell of its pair to the other, either way. Both
cells are kept by the keep attribute in synthesis and by dont_touch from the
floorplan on (flow/keep_cells.tcl), before dead-logic removal and the tie
fanout repair, which would otherwise remove the open cell and replace the
other. The open cell has no net to place it, so it is put beside its
partner after global placement, and both are locked once legalized, so that
a change in metal joins them over a wire of a few sites. Like the clock gates, the tie cells appear only in this wrapper. Each
EVENTS counter is a module of its own (psa_event_counter, kept by synthesis)
so that its clear is a pin of its own cells, apart from the other
counters'.

Flow changes of release 1.4
"""""""""""""""""""""""""""

Release 1.4's first build (run 20) met the spares in three of the flow's
own scripts, and two faults of the tools at the closure stage. The fixes
are in the flow, each at its cause:

- The supply pins of the spares and the revision cells are joined before
  dont_touch is set, since global_connect skips dont_touch cells.
- The clock balance's walk up a clock pin stops at a cell without an input,
  such as a spare flip-flop's tie cell, and the scan restitch's sweep of
  idle buffers leaves dont_touch cells alone.
- The global route stage repairs hold only where it misses by more than
  60 ps. Its global-route estimate put the memories' write data about 45 ps
  further under their 50 ps hold than the routed block did (wd_in[22] of the
  score memory: -49.5 ps estimated, about -4 ps routed without its
  buffers), and it added 750 BUFx2 in chains, 0.28 mW at 1.25 GHz. The
  closure stage repairs the rest on extracted parasitics with the HB delay
  cells free.
- The closure stage repairs setup without removing buffers. Its first
  accepted removal, of a hold buffer, stopped the incremental global route
  (GRT-0703), and the buffers on those paths are the hold buffers it has
  just placed.
- The closure route can stop on a pin without an access point (DRT-1231),
  on a flop that the stage did not touch but whose net the router ripped up
  to clear a violation. The stage destroys that cell's nets and repeats the
  incremental route up to four times before it routes the whole block.

Release 1.4.1 metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 changes the register port in metal and vias alone, on release
1.4's routed database: a write to EVENTS clears by counter, and ID reads
0x50534132 (Painter-PSA interface, Event counters). No cell is added,
removed, moved, resized or swapped in Vt, and no repair that sizes or
inserts cells runs.

Logic
"""""

Counter k is cleared by a write to EVENTS whose bits 3:0 are zero or whose
bit k is set, clear_k = clear & (zero | d_k). The holding flops of the
register port's write data have only QN, so bits 3:0 are taken inverted,
and nine spares make the change:

==========================  =======  =========================================
Net                         Spare    Function
==========================  =======  =========================================
eco_write_any_low           NAND2    d0 | d1, from the inverted bits
eco_write_any_high          NAND2    d2 | d3
eco_write_zero              NOR2     bits 3:0 all zero
eco_write_nonzero           INV      any of bits 3:0 set
eco_clear_n                 INV      the EVENTS write strobe, inverted
eco_clear_0 to eco_clear_3  AOI21    clear & (zero | d_k), one a counter
==========================  =======  =========================================

Each AOI21 takes over its counter's clear pins (three in release 1.4's
netlist), and the count gate's enable keeps the shared strobe, so a write
opens the gate as before and a counter that is not cleared holds or counts.
The revision bits 0 and 1 move to the other cell of their pairs (0x31 to
0x32).

Method
""""""

eco/metal.tcl runs on release 1.4's routed database as make rebuilds it. It
finds the counters' clear pins by tracing the strobe through any repair
buffers to the pins inside each counter module, the held write data by their
flops' names, and the nearest free spare of each kind by query to the centre
of the counters' clear pins. It moves each spare's pins from its tie net to
the change's nets and checks that no cell differs from the start. The global
router then routes only the changed nets, with no capacity on M5 to M7, so
that their guides stay on M1 to M4, the changed nets' wires are destroyed and
detailed routing runs on the whole block, which keeps every untouched wire
unless a violation makes it move one. Where the router rips up an untouched
net and stops on a pin without an access point (DRT-1231), that pin's net
loses its wires and the route repeats, at most four times. The result is
extracted and reported by the flow's final report, with the slack of the
changed paths at both grades (scripts/eco_paths.tcl).

Layers and estimate
"""""""""""""""""""

The change uses M1 to M4 and the vias V1 to V3, and leaves M5 to M9 and V4
to V8 as they were, so only the masks of M1 to M4 and V1 to V3 change. The
nets that change their pins are the nine new ones, the four held data bits,
the strobe, the two revision bits and the tie nets of the clusters that give
up spares (four to six), about 22. With a few neighbours that the detailed
router moves to clear a violation, the estimate is 40 nets rerouted, and the
goal is at most 80.

Sign-off
""""""""

Both grades have a configuration of their own, painter_psa-metal at
1.125 GHz and painter_psa-metal-1g25 at 1.25 GHz, with release 1.4's timing
and power goals and a [frozen] table that starts at release 1.4's routed
database and keeps its base layers, ports, pins, pin order, outline and
clock tree, and M5 to M9 with V4 to V8. Cells added, removed, resized and
moved must all be 0. equiv compares the routed netlist with the patched
RTL's synthesis and rtl with the patched design, in a copy of the sources
that make patches (eco/).

Outcome
"""""""

Run 22 built both releases from a clean checkout (runs/r22_release_build.rst),
and run 23 rebuilt release 1.4 with the fix below and signed it off at
both grades (runs/r23_hold_rebuild.rst), with release 1.4.1 made on its
block.
Release 1.4 met every goal but hold: one write data bit of ring memory 1
missed by 14.0 ps at FF after the closure stage's setup repair sped up its
hold buffer, which the closure stage now repairs again. The spares cost
0.83% of the cells and left power at 45.96 mW at 1.25 GHz. Release 1.4.1
changed no cell and rerouted 29 nets, and its logic passed equivalence with
the patched RTL, the patched bench and gate simulation. It changed V4 and M5
on 9 nets and V5 and M6 on 5 in run 23 (13 and 6 in run 22), against the
plan's M1 to M4: the router
routes again a net that gains a pin, and the four held data bits start on
M5 and M6 at the register port, and it moves clock trunks on M5 to clear
violations. Three attempts (runs/r21_metal_trials.rst) left the same nets
changed, and the slew of the held data nets (7 pins at 0.344 ns against
0.32 ns) shares the cause, so release 1.4.1 was not signed off. A change
that must keep M5 and above would take its data from nets that stay below
M5, or route the changed nets apart from special-wired held nets, as
sign-off's closing notes describe. Release 1.5 carries release 1.4.1's
function in its RTL. The metal stage (eco/metal.tcl, eco/layout.mk,
eco/metal.mk) and the metal configurations stay in the tree outside the
build, and run at commit 55403dc.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of release 1.4.1's function with two mends: the
core serves no request while the register port is in reset (Register
crossing and Resets), and both halves of LOCK_LIMIT are taken at an entry's
argmin stage 2 edge (Score window). ID reads 0x50534133. Ports, pins, pin
order, outline, floorplan, spares and the revision field are release 1.4's.

The flow is release 1.4's, with the synthesis's mapping relaxed (below)
and these changes to the closure stage:

- Port registers to the mean arrival. Sign-off holds every register on a
  port path, the last flop of each scan chain included, within 5% of the
  period of the mean clock arrival at SS. The ungated registers arrive about
  40 ps early, so a port register that the stage's estimate puts more than
  20 ps early gets a BUFx4 ahead of its clock pin.
- Vt recovery. An SLVT cell whose pins all keep more than 30 ps of setup
  slack at SS moves to its LVT twin, since the 1.25 GHz grade's power goal
  (46.0 mW) leaves no margin. ASAP7's flavors of a cell have the same size
  and pin shapes, so a cell whose Vt alone changed keeps its place and its
  nets keep their wires.
- Clock leaves. A leaf whose registers see more than 50 ps of clock slew
  at TT hands those registers to BUFx4 cells beside them, one for each
  group whose box has width and height adding to at most 20 um.

The mends add two 16-bit compares and four flops, about 8 um2. Synthesis
maps with ABC's speed script, whose final mapping (&nf) maps every path
within the depth of the block's deepest path. With the mends that path came
out one level shallower (13 against 14 levels), and unchanged logic, the
accumulator array most, took about 120 um2 more cells to fit, which put the
starting utilization at 53.07%. The synthesis therefore gives that mapping
a relaxation of 10% (flow/synth.tcl), one level over the deepest path:
release 1.5's RTL synthesizes to 4,754.0 um2 of cells and 1,825.8 um2 of
memories, 52.55% of the frozen core (runs/r26_synthesis_depth.rst).

Run 26 built release 1.5 (runs/r26_synthesis_depth.rst), and it passed
the sign-off command at both grades: setup +14.4 ps at 800 ps and +103.4 ps
at 889 ps, hold +7.3 ps, power 45.93 mW and 41.40 mW, port skew 27.7 ps,
clock-pin slew 49.3 ps. The closure stage's first pass read +15.0 ps of
setup on its estimate and -2.6 ps once routed; its second pass moved 71
cells of the failing paths to SLVT on the extracted wires.

