Painter-PSA integration notes
=============================

Painter-PSA is delivered as one hard block, ``painter_psa``, placed in the
strip between carrier recovery (north) and the demapper and FEC (south). This
note collects what the chip level needs to connect, time, power and test it.
Function and registers are in the Painter-PSA specification and the
Painter-PSA interface description. Release 1.5 is the released block. It
passes the sign-off command at both grades on run 26's build
(runs/r26_synthesis_depth.rst), whose views were written and read back, and
one own target stays open (the routed clock spread). Run 25's earlier
layout of the same RTL is replaced by run 26's: function, ID, ports, pins
and outline are the same, and the timing, power and layout views differ.
Figures marked as measured come from
release 1.3's build (run 19, runs/r19_release.rst) unless they name a later
run, and rest on the memories' typical-only timing views, so every figure
that involves a memory is an estimate.

Speed grades
------------

Release 1.3 is one die in two grades, signed off on the same routed
database. The grade sets only the core_clk period. Function, cycle
behaviour, ports, pins and outline are the same at both, and so are the
hand-off's GDS, LEF, netlist, SPEF and Liberty views. Each grade has its own
SDC of each mode.

=========================  =========================  =========================
Item                       1.25 GHz grade             1.125 GHz grade
=========================  =========================  =========================
core_clk period            800 ps                     889 ps
Symbol rate a slice        10 GBd                     9 GBd
Latency, pin to pin        131 cycles, 104.8 ns       131 cycles, 116.5 ns
Sign-off configuration     signoff/painter_psa_1g25   signoff/painter_psa.toml
                           .toml
Hand-off SDC               painter_psa_func_1g25.sdc  painter_psa_func_1g125.sdc
                           painter_psa_shift_1g25     painter_psa_shift_1g125
                           .sdc                       .sdc
=========================  =========================  =========================

The port budgets are the same absolute times at both grades: 310 ps of input
delay on sym_in, 356 ps of output delay on sym_out and 2.0 ns on the
register port. The reset and crossing bounds are one core_clk period of the
grade.

Placement and pins
------------------

==================  ========================================================
Item                Value
==================  ========================================================
Outline             229.5 x 57.24 um die, 227.34 x 55.08 um core, fixed at
                    RTL freeze
North edge          sym_in_valid (middle) and sym_in_data, lane 0 westmost,
                    on M5
South edge          sym_out_valid (middle), sym_out_data and sym_out_start,
                    lane 0 westmost, each start flag beside its lane's data,
                    on M5
West edge           core_clk, cfg_clk, both resets, register port and scan,
                    on M4
Supplies            VDD and VSS on M9, straps 1.6 um wide on a 21.6 um pitch
Signal layers       M1 to M7, obstructed in the abstract over the whole block
==================  ========================================================

The pin order on each edge is that of the interface description's port
table. scripts/check_handoff.py compares the LEF abstract with it.

Clocks and latency
------------------

core_clk and cfg_clk are asynchronous. Each clock pin drives one BUFx16f
beside it, so the chip's clock driver sees a short wire and one input. The
block's own tree is built and balanced inside; the chip level balances its
own tree to the block's insertion delay.

=========  =======================  =======================  ==========================
Clock      Mean insertion at SS     Mean insertion at FF     Register spread (SS / FF)
=========  =======================  =======================  ==========================
core_clk   275.1 ps                 181.3 ps                 67.3 / 49.4 ps
cfg_clk    105.1 ps                 64.4 ps
=========  =======================  =======================  ==========================

Timing at the boundary
----------------------

Budgets are those of the specification and count from the mean clock arrival
at the block's registers: sym_in 310 ps of input delay, sym_out 356 ps of
output delay, the register port 2.0 ns on cfg_clk. Every port is driven by a
BUFx2_ASAP7_75t_L and loads 4 fF. The minimum delays are 0 ps, so the chip
needs no hold margin of its own at the block's inputs beyond its clock skew
to the block's mean arrival. The hand-off SDC gives every port delay with
its reference register resolved, and its header gives the mean arrivals for
tools that take no reference pin.

The resets are asynchronous at the pins and synchronized inside. Their only
timing is a bound of one core_clk period (800 or 889 ps by grade) from the
pin to the first synchronizer stage and the minimum low times below.

Resets
------

=======================  ==================  ==================
Item                     core_rst_n          cfg_rst_n
=======================  ==================  ==================
Minimum low time         8 core_clk cycles   4 cfg_clk cycles
Registers reset at       edge 4              edge 4
First input sampled at   edge 4 after        edge 4 after
                         release             release, and
                                             reg_req is taken
                                             only after it has
                                             been sampled low
                                             at edge 4 or later
=======================  ==================  ==================

The two resets may be asserted and released in any order. A core reset must
last its minimum so that the register port sees the core's in-reset flag, and
an access in flight then completes after the reset, once. The specification
(Resets) gives the behaviour of each order.

Power
-----

==============================  ==========================================
Item                            Value (measured)
==============================  ==========================================
Total power, workload, 1.25     45.78 mW at TT, 31.14 mW of it in the
GHz grade                       memories and 3.14 mW in the clock network
Total power, workload, 1.125    41.27 mW at TT, 28.09 mW of it in the
GHz grade                       memories and 2.83 mW in the clock network
Static IR drop                  1.82% of VDD (12.7 mV) at 1.25 GHz and
                                1.64% (11.5 mV) at 1.125 GHz, worst rail
IR-drop share                   the whole 3% budget is the block's own,
                                since it is flat and fed on its M9 straps
==============================  ==========================================

The power figure comes from the workload bench's activity over the routed
netlist at the typical corner.

Test
----

scan_en selects shift in every clock gate and scan flop. There are eight
chains of SDFH flops, whose only output is QN, so every link inverts.

=========  ====================  ======  ===============
Chain      Ports                 Flops   Clock
=========  ====================  ======  ===============
0          scan_in[0] to         83      cfg_clk
           scan_out[0]
k, 1 to 7  scan_in[k] to         674     core_clk
           scan_out[k]
=========  ====================  ======  ===============

Both clocks shift at up to 100 MHz (the shift mode's 10 ns). scan_en is timed
against core_clk with the symbol ports' 310 ps input budget, and must be
stable one core_clk period before the first shift edge of cfg_clk. Every
scan port has a buffer of its own. The chains are stitched by clock leaf
after the tree is built, so their order differs from build to build; the
routed netlist gives it, and scripts/scan_shift.py traces and shifts every
chain in it.

Hand-off views
--------------

``make handoff`` writes the views from the final database of the closure
stage into build/handoff, reads each one back (``make handoff-check``) and
compares the LEF's outline and pins with release 1.1's (``make
lef-compare``).

=================================  =============================================
View                               Contents and what it rests on
=================================  =============================================
painter_psa.gds                    the block merged with the standard cells;
                                   the memories are empty cells, since the kit
                                   gives them as LEF abstracts only
painter_psa.lef                    abstract with pins on the edges, M1 to M8
                                   obstructed, VDD and VSS pins on M9
painter_psa_slow.lib, _fast.lib    port timing at SS and FF from the routed
                                   block with extracted parasitics, one corner
                                   a session, no derate, driving cell or load;
                                   written at 800 ps, and equal at 889 ps to
                                   0.00004 ps, so they serve both grades
painter_psa_slow_min.lib,          early delays of the same arcs, for hold
_fast_min.lib                      (read with -min)
painter_psa.v                      routed netlist
painter_psa_physical.v             the same with fill, taps and supplies
painter_psa_slow.spef, _fast.spef  OpenRCX extraction; the kit has one rule
                                   set, so the two are the same
painter_psa_func_1g25.sdc,         both modes at each grade (800 and 889 ps),
_shift_1g25.sdc, _func_1g125.sdc,  stand-alone, reference pins resolved
_shift_1g125.sdc
=================================  =============================================

Output arcs are exact at the 4 fF budget load and follow the output buffer's
table at other loads. Input check arcs are single values at zero input slew.
The model is written in func mode only and has no arcs for scan_en.

Releases
--------

Release 1.3 has release 1.2's function, registers and ID, in two speed
grades. Its ports, pins, their order and the outline equal release 1.1's:
``make lef-compare`` finds the LEF abstract's outline and all 644 pins (664
shapes) equal to the table of release 1.1's abstract
(tests/cases/release11_pins.tsv). Inside, the cells and the wires differ,
so release 1.3's views replace release 1.2's as a set.

=======  ========  ==========  ============  ==============  =========  ===========
Release  Commit    Grade       Setup at SS   Hold (worst)    Power      Cell area
=======  ========  ==========  ============  ==============  =========  ===========
1.0      b67bab5   1.125 GHz   +9.8 ps       +6.9 ps at FF   43.30 mW   5,526.0 um2
1.1      7c187af   1.125 GHz   +4.8 ps       +6.3 ps at FF   43.31 mW   5,569.6 um2
1.2      66cd942   1.125 GHz   +13.0 ps      +7.6 ps         41.31 mW   5,330.4 um2
1.3      a3fa1ec   1.125 GHz   +92.9 ps      +7.8 ps at FF   41.27 mW   5,340.3 um2
1.3      a3fa1ec   1.25 GHz    +3.9 ps       +7.8 ps at FF   45.78 mW   5,340.3 um2
=======  ========  ==========  ============  ==============  =========  ===========

Releases 1.4, 1.4.1 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 has release 1.3's function, ID (0x50534131), ports, pins and
outline, with 17 clusters of spare cells and a revision field in its base
layers. Release 1.4.1 is release 1.4 changed in metal and vias alone: a
write to EVENTS clears only the counters whose bits 3:0 it sets (all four
for a write of 0), and ID reads 0x50534132. It was built on release 1.4's
block but not signed off, since its change reached M5 and M6 and left four
nets over the slew limit. Release 1.5 is a new layout with release 1.4.1's
function and two mends, and replaces both as a set of views.

======================  ====================  ====================  ==========================
Item                    Release 1.4           Release 1.4.1         Release 1.5
======================  ====================  ====================  ==========================
ID                      0x50534131            0x50534132            0x50534133
EVENTS write            clears all four       clears the counters   as release 1.4.1
                                              whose bits 3:0 are
                                              set, all four for 0
Register service        from the core's       as release 1.4        also held off while
                        reset release                               cfg_rst_n is low
LOCK_LIMIT              halves taken one      as release 1.4        both halves taken at an
                        edge apart                                  entry's argmin stage 2
Masks                   new base              M1 to M6, V1 to V5    new base
Sign-off command        PASS (run 23)         not passed            PASS (run 26)
======================  ====================  ====================  ==========================

Software tells the releases apart by ID's low byte, the revision: 0x31 for
releases 1.0 to 1.4, 0x32 for release 1.4.1 and 0x33 for release 1.5.
Releases 1.1 to 1.4 clear all four counters on any write to EVENTS, and
releases 1.4.1 and 1.5 do the same for a write of 0, so software that clears
with 0 serves every release from 1.1 on. On release 1.4 and 1.4.1 parts,
software should write every register it relies on after power-up, since
their core can serve a random access before the register port's reset has
acted (Painter-PSA specification, Resets).

Release 1.1 added the EVENTS register at word address 0x13 (read; a write of
any data clears it): bits 7:0 count falls of frame_lock, 15:8 of block_lock,
23:16 of resolved_x and 31:24 of resolved_y, each saturating at 255 and
cleared by the core reset (Painter-PSA interface, Event counters). Release
1.0 has no EVENTS register.

Known limits
------------

- The block locks only to a boundary B to B+3 of the pilot position (the
  capture range in the specification). A boundary outside it locks one
  amplitude off with the default limits.
- Two mutant classes change no output for any input sequence (the open flag
  of a block set by a restart, and some compare bits of the argmin among the
  pilot class); the verification plan gives the argument.
- The memories have typical-only timing views. Paths through them carry a
  10% derate, and every figure that rests on them is an estimate.
- At the 1.25 GHz grade the block has +3.9 ps of setup at SS and its port
  registers lie up to 37.5 ps from the mean clock arrival, against a limit
  of 40.0 ps, so a top-level change that moves the block's clock or its port
  budgets has little room there.
