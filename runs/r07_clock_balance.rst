Run 07: clock tree balance, chains by leaf and a planned scan_en tree
=====================================================================

Run 06 met setup at SS by 15.4 ps with about 80 ps of its 889 ps period lost
to skew between the register that launched and the one that captured. Its
worst path launched behind a clock gate and two buffer levels at 355 ps and
captured at 277 ps. The clock tree stage inserted 3,435 hold buffers, 1,723
of them on scan links between neighbouring flops that sat on different clock
branches, since the chains were stitched after global placement, before the
tree existed. Seven clock pins of the score window's entry registers reached
71.3 ps of slew at TT because their leaf buffer sat 25 um away, at the
branching point where the tree builder left it.

Run 07 is a set of experiments from run 06's placed database, judged at the
clock tree and at global routing with parasitics estimated from placement.
The clock figures come from scripts/clock_insertion.tcl (the midpoint of the
early and late arrival at each register clock pin), the hold-buffer counts
from the databases.

========  ====================================================  ===========================================
Trial     Change                                                Result
========  ====================================================  ===========================================
A         run 06's flow again                                   same database as run 06
B         clock_tree_synthesis -balance_levels                  same database as A: no effect here
C         delay buffers on early branches, chains by leaf       2,221 hold buffers at CTS; the tolerance was
                                                                read in the wrong unit, so nearly every
                                                                branch got one buffer and the tree moved
                                                                20 ps later as a whole
D         C fixed, scan_en tree planned (five stages)           global route: setup -17.2 ps on scan_en to
                                                                the cfg_clk registers, bounded by 889 ps
E         D, leaf buffers among their sinks, memories left      spread 37.0 ps at SS, 2,365 hold buffers
          early, buffer count rounded                           after global route; setup -5.4 ps on the
                                                                same scan_en paths before repair
F         E, scan_en tree in three levels with a branch of      no setup violation at CTS or global route,
          its own for the 85 cfg_clk pins                       2,297 hold buffers
========  ====================================================  ===========================================

Trial F went into the flow (commit 44b5bf4).

=========================================  ==============  ==============
Figure                                     Run 06          Run 07 (F)
=========================================  ==============  ==============
Register insertion spread, SS, CTS         55.1 ps         37.0 ps
Register insertion spread, FF, CTS         38.2 ps         30.4 ps
Mean insertion delay, SS, CTS              296.5 ps        311.4 ps
Hold buffers after CTS                     3,435           2,128
Hold buffers after global route            3,827           2,297
Standard cells after global route          40,896          39,415
Standard-cell area after global route      5,611.7 um2     5,509.8 um2
Global-route wire                          344,957 um      346,090 um
Global-route overflow                      0               0
=========================================  ==============  ==============

The balance step measured one BUFx4 at 27.1 ps and added 63 of them, 57 in
its first round. Before it, the registers arrived between 285.4 and 356.1 ps
(late arrival at SS); after it, between 317.7 and 355.2 ps, the earliest
being the memories, which are kept early because each of their inputs needs
about 50 ps of hold. The remaining spread sits in the latest gated subtrees
(the ingress level gates and group 1's level gate, 13 to 16 ps over the
mean), which a delay buffer cannot pull in.

Where the 2,128 hold buffers of trial F's clock tree stage sit, traced from
each buffer to the register or memory pin it feeds: 369 on 259 scan inputs
(1,723 on 1,193 in run 06), about 1,100 in front of register data inputs,
most of them the ingress registers behind sym_in, whose input delay is 0 ps
at the mean arrival, and about 450 in front of memory inputs.

The scan_en tree of the timing-driven placer had 130 buffers. The planned
tree has 256 BUFx6f leaves of at most 24 pins, 32 BUFx8 and 4 BUFx12f above
them, a BUFx16f at the port and 4 BUFx6f leaves for the cfg_clk pins.

Not checked here: every figure above is estimated from placement or global
routing. The routed, extracted figures come from the sign-off run of the
release build.
