Run 12: clock structure and hold trials at the clock tree stage
================================================================

Release 1.0's tree hung each of the 118 clock gates (ICGx1) on core_clk like a
register, and the tree builder gave every gated net a subtree of its own, two
to four buffer levels deep. Of 1,104 clock buffers in the tree, most sat below
a gate. The gated registers arrived late, so the balance step delayed the
early branches with BUFx4 cells, and the stage inserted 2,097 BUFx2 hold
buffers on the folded RTL (run 11), 1,369 of release 1.1's on sym_in alone.

Run 12 is a set of trials judged at the clock tree stage, with parasitics
estimated from placement. Trials 12a and 12b ran only the tree builder on
release 1.0's placed database and read the register arrivals at SS. Trials
12c to 12g ran placement and the whole clock tree stage of the recovery flow
(power recovery and hold repair included) from run 11's floorplan, and were
read with scripts/clock_insertion.tcl at SS and scripts/hold_causes.tcl at FF.

=====  ==============================================  ===========================================
Trial  Change                                          Result
=====  ==============================================  ===========================================
12a    stock tree (run 08's settings)                  1,104 clock buffers, registers 323.7 to
                                                       397.0 ps, setup -18.2 ps before repair
12a    gates cloned (16 registers within 20 um), tree  275 clock buffers, 290.1 to 347.3 ps, setup
       from the clock ports only                       +37.0 ps before repair
12a    gates cloned, tree also below the gates         1,787 clock buffers, 318.5 to 381.9 ps
12b    gates clustered 8 to a buffer within 20 um      167 clock buffers, 297.0 to 344.5 ps (gated
                                                       mean 326.3, ungated 317.1)
12b    the same with -balance_levels                   identical to the trial above
12c    recovery flow: sizing one step either way, HB   spread 50.9 ps (236.0 to 286.9), 810 hold
       delay cells free, power recovery                cells, all HB4xp67, 5,373.0 um2 at CTS
12d    equal-count groups of 4 or more, sizing only    spread 105.9 ps: a gate of 5 registers
       down                                            across the strip arrived 82 ps late
12e    groups of any size within 40 um                 spread 46.2 ps: pairs of read_stage
                                                       registers on an ICGx1 arrived 21 to 24 ps
                                                       early; 698 hold cells
12f    groups of 3 or more unless wider than 80 um     spread 82.7 ps: groups of 3 to 4 over up to
                                                       80 um on an ICGx1 arrived 47 to 54 ps late
12g    gate drive from the load, wire included         spread 40.5 ps (238.9 to 279.4), 822 hold
                                                       cells, 5,344.1 um2, SLVT 8.4%
12h    12g with groups of at most 12, from run 13's    spread 40.8 ps against 43.3 ps in run 13's
       floorplan                                       own clock tree stage
12i    12h with groups of six or more unless wider     gated registers within 36.6 ps, but one
       than 80 um                                      ungated register on a trunk buffer of the
                                                       tree builder 63 ps early
12j    12i with such stray registers moved to the      spread 36.6 ps (231.9 to 268.5), 821 hold
       nearest leaf of four or more                    cells, 5,366.7 um2, SLVT 8.3%
=====  ==============================================  ===========================================

Trial 12g went into the flow for run 13 (commit dec4d40), trial 12j for
run 14 (commit 0eeca48).

=========================================  ==============  ==============  ==============
Figure at the clock tree stage, SS         Run 11          Trial 12g       Trial 12j
=========================================  ==============  ==============  ==============
Clock gates                                119             348             419
Mean register insertion delay              328.1 ps        261.0 ps        252.6 ps
Register spread, min to max                36.3 ps         40.5 ps         36.6 ps
Register spread, 1st to 99th percentile    25.1 ps         34.2 ps         27.4 ps
Delay buffers added by the balance step    84              0               0
Hold buffers (cells)                       2,097 BUFx2     822 HB4xp67     821 HB4xp67
Standard-cell area                         5,604.5 um2     5,344.1 um2     5,366.7 um2
SLVT share of cells                        12.2%           8.4%            8.3%
=========================================  ==============  ==============  ==============

The remaining spread of trial 12g was at its two ends. The earliest registers
were read_stage flops in groups of three on an ICGx1, which no smaller gate
can slow (22 ps before the mean), the latest two ungated leaves of the tree
builder, 18 ps after it. Groups of six or more took the read_stage flops
onto larger gates and longer wires near the mean (trial 12i). In trial 12j
the earliest registers are two pilot flops on an ICGx1 (20.6 ps before the
mean) and the latest groups of 11 or 12 on an ICGx4 (about 15 ps after it). Sizing a gate one step up gained less than
1 ps at these loads, as review case P1 found, so the balance step only sizes
early branches down.

One HB4xp67 gives 28 to 40 ps of hold delay at FF, so each miss took one cell
in these trials, against 2.6 BUFx2 cells a miss in run 11. In trial 12c the
810 cells were 507 on sym_in, 126 on scan links, 127 at memory inputs, 42 on
the register port and scan inputs and 3 on functional paths.

Not judged here: routed arrivals, which run 13 measures, and power, which
needs the workload's activity on a routed block.
