Painter-PSA interface
=====================

This is what is seen at the ports and registers of ``painter_psa``. Function
and timing are defined in the Painter-PSA specification; figures needed to
verify the ports are given here once.

Ports
-----

==============  ====  =====  =========  =====  ==============================================
Port            Dir   Width  Clock      Edge   Description
==============  ====  =====  =========  =====  ==============================================
core_clk        in    1                 west   core clock, 1.125 GHz
core_rst_n      in    1      async      west   core reset, active low
cfg_clk         in    1                 west   register port clock, 250 MHz
cfg_rst_n       in    1      async      west   register port reset, active low
sym_in_valid    in    1      core_clk   north  beat valid
sym_in_data     in    256    core_clk   north  8 dual-polarization symbols, lane order
sym_out_valid   out   1      core_clk   south  released beat
sym_out_data    out   256    core_clk   south  released beat, rotated; holds between beats
sym_out_start   out   32     core_clk   south  lane L is the first amplitude of a block
reg_req         in    1      cfg_clk    west   access request, level
reg_we          in    1      cfg_clk    west   1 write, 0 read
reg_addr        in    8      cfg_clk    west   word address
reg_wdata       in    32     cfg_clk    west   write data
reg_ack         out   1      cfg_clk    west   one-cycle acknowledge
reg_rdata       out   32     cfg_clk    west   read data, valid with reg_ack; 0 after a write
scan_en         in    1                 west   scan shift enable, 0 in functional mode
scan_in         in    8                 west   scan chain inputs
scan_out        out   8                 west   scan chain outputs
==============  ====  =====  =========  =====  ==============================================

Symbol ports
~~~~~~~~~~~~

A beat is taken whenever sym_in_valid is high at a rising edge of core_clk.
There is no back pressure. Gaps in sym_in_valid may be of any length and are
invisible to the alignment. A beat taken at edge 0 leaves at edge 130 and is
sampled by the demapper at edge 131, so the latency is 131 cycles. Beats are
released only while the block is locked (see Release in the specification).
Outside released beats, sym_out_valid and sym_out_start are 0 and
sym_out_data holds the last released beat; it is unknown after power-up until
the first release.

Register port
~~~~~~~~~~~~~

The host raises reg_req with reg_we, reg_addr and reg_wdata, holds all four
until it sees reg_ack high for one cycle, then drops reg_req for at least one
cycle before the next request. reg_rdata is valid in the reg_ack cycle and
holds until the next one. An access takes about six cfg_clk cycles from
reg_req to reg_ack with core_clk running. Requests are served strictly one at
a time, so two requests never meet in the register file. An access while the
core is in reset is acknowledged only after the core reset ends. Either clock
may stop low, and an access completes once both run. Reset behaviour is in the
specification (Resets).

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored. All registers live in core_clk.

=========  ===========  ======  =============================================  ============
Address    Name         Access  Fields                                         Reset
=========  ===========  ======  =============================================  ============
0x00       ID           RO      identification                                 see ID
0x01       SLICER       RW      6:0 T1, 14:8 T2, 22:16 T3                      0x00482810
0x02       WEIGHT       RW      3:0 w0, 7:4 w1, 11:8 w2, 15:12 w3              0x00001111
0x03       TARGET       RW      7:0 t0, 15:8 t1, 23:16 t2, 31:24 t3            0x3F3F3F3F
0x04       LOCK_LIMIT   RW      15:0 sum limit, 31:16 margin limit             0x00400400
0x08-0x0F  PILOT0-7     RW      entry 8j+i of PILOTj in bits 4i+3:4i           0x00000000
0x10       STATUS       RO      see below                                      0x00000000
0x11       WINDOW       RO      8:0 fill counter, 31:16 best sum               0x00000000
0x12       MARGIN       RO      15:0 margin, 21:16 sequence index              0x00000000
0x13       EVENTS       RW      see Event counters (release 1.1)               0x00000000
0x20-0x3F  SUM[k]       RO      15:0 windowed sum of candidate k               0x00000000
0x40-0x47  SCORE[j]     RO      score of candidate 4j+i in bits 8i+7:8i         see note
0x60-0x7F  BINS[k]      RO      7:0 h0, 15:8 h1, 23:16 h2, 31:24 h3            see note
=========  ===========  ======  =============================================  ============

Fields of SLICER, WEIGHT and TARGET above their widths read 0. Unused bits
read 0. SUM, SCORE and BINS exist for k below CANDIDATES and read 0 above
it. With the 8 candidates of Painter-PSA these are SUM[0] to SUM[7] (0x20
to 0x27), SCORE[0] and SCORE[1] (0x40 and 0x41) and BINS[0] to BINS[7]
(0x60 to 0x67).

STATUS fields:

======  =====================  =================================================
Bits    Field                  Meaning
======  =====================  =================================================
0       frame_lock             frame sync in LOCK
1       rotation_resolved      both polarizations resolved
2       block_lock             block lock
3       release                the formatter is releasing (last start beat
                               released and block lock high)
5:4     frame_state            0 HUNT, 1 CONFIRM, 2 LOCK
13:8    pilot_position         p
17:16   rotation_x             measured rotation of X (rho)
19:18   rotation_y             measured rotation of Y
20      resolved_x
21      resolved_y
28:24   best_candidate         k*
======  =====================  =================================================

SCORE and BINS give each candidate's last closed block, counted or not, and
are not reset. The first block that each candidate closes after power-up or a
core reset is undefined. A block that spans a hit in HUNT can hold more than
255 amplitudes of one level, and that count then wraps modulo 256. SUM, WINDOW, MARGIN and best_candidate read the window
as it stood after its last counted entry or restart.

ID
~~

ID is a constant. Its low byte is the revision, which a change in metal
alone can set. Each release since 1.4 raises it by one.

============  ============
Release       ID
============  ============
1.0 to 1.4    0x50534131
1.4.1         0x50534132
1.5           0x50534133
============  ============

Event counters
~~~~~~~~~~~~~~

EVENTS is added in release 1.1. In release 1.0 address 0x13 is unlisted, and
ID reads the same value in both releases. EVENTS holds four 8-bit counters,
each of which counts the falling edges of one STATUS flag.

======  ===========  ===========================  ======================================
Bits    Counter      Flag whose falls it counts   Write data bit that clears it (1.4.1 on)
======  ===========  ===========================  ======================================
7:0     frame        frame_lock (STATUS bit 0)    0
15:8    block        block_lock (STATUS bit 2)    1
23:16   x            resolved_x (STATUS bit 20)   2
31:24   y            resolved_y (STATUS bit 21)   3
======  ===========  ===========================  ======================================

A fall is counted at the first core_clk edge that samples the flag low, one
edge after the flag itself falls. Every fall counts, whatever its cause. A
frame loss clears the resolved flags and restarts the score window, so one
loss counts in all four counters, over about six cycles (frame first, x and y
one edge later, block five edges after frame). A write to SLICER, WEIGHT or
TARGET counts one block fall if block lock was high, and a resolved flag lost
to rotation misses also counts a block fall, because the window restarts.

Each counter stops at 255. All four are 0 after a core reset, and the falls
that the reset itself causes are not counted. A cfg reset leaves them as they
are.

A write to EVENTS clears counters at the edge that serves it, according to
bits 3:0 of its data. Bits 31:4 are ignored.

=============  =====================================  ==========================
Bits 3:0       Releases 1.4.1 and 1.5                 Releases 1.1 to 1.4
=============  =====================================  ==========================
0              all four counters are cleared          all four are cleared
other values   the counters whose bits are set are    all four are cleared
               cleared, and the others keep counting
=============  =====================================  ==========================

A fall counted at the serving edge leaves a cleared counter at 1, so no fall
is lost to the clear. A counter that is not selected counts a fall at that
edge as at any other. A fall at 255 leaves the counter at 255. Reads return
the counts as they stood at the serving edge and change nothing.

Software that must run on every release clears all four with a write of 0 or
0xF, which both rules read alike.

Note that falls counted between a read of EVENTS and the write that clears it
are lost. An access takes about six cfg_clk cycles, so after a read and a
clear the counts can miss the falls of about 30 core_clk cycles. Software that
needs every event reads the counters without clearing them and takes the
difference modulo 256, which holds as long as no counter saturates between
two reads.

Writes with side effects
~~~~~~~~~~~~~~~~~~~~~~~~

A write to SLICER, WEIGHT or TARGET restarts the score window, even when the
value is unchanged. A write to LOCK_LIMIT applies, with both halves, from the
first counted entry whose argmin stage 2 edge comes after the edge that serves
it (specification, Score window). A write to PILOT changes the expected sequence from the next beat that the
frame sync processes, and can cause a frame loss.

A write to EVENTS clears the event counters that it selects. Reads are free
of side effects. Values that change with the symbol stream are stable only
while no valid beat is in flight; the testbench reads them in gaps of
sym_in_valid of at least 140 cycles.
