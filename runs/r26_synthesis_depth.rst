Run 26: release 1.5's synthesized area and a new layout
=======================================================

Release 1.5's RTL synthesized to 4,819.8 um2 of cells, 53.07% of the frozen
core with the memories, against 4,690.0 um2 (52.04%) for release 1.4.1's.
Run 26 traced where the 130 um2 came from, changed the synthesis at that
cause, and built release 1.5 again from a clean checkout.

Where the area came from
------------------------

Both RTLs went through the project's synthesis at commit 41c83c8 (``make
synth``), release 1.4.1's as rtl/ at 55403dc with eco/rtl.patch, in build
folders of their own: 4,690.0 um2 and 4,819.8 um2, as the open list had
them.

``scripts/area_by_unit.py`` splits a flat synthesized netlist by unit: a
register or memory belongs to the unit that its name starts with, and a
combinational cell to the units of the registers, memories and output ports
that it reaches through combinational cells, its area split evenly where it
reaches several. Combinational area (um2) of the two netlists:

==============  =============  ===========  ========
Unit            Release 1.4.1  Release 1.5  Change
==============  =============  ===========  ========
u_accum         1,906.4        1,993.7      +87.3
u_score_window  390.6          431.0        +40.5
u_quadrant      85.0           87.0         +2.1
other units     932.3          932.8        +0.6
total           3,314.2        3,444.6      +130.4
==============  =============  ===========  ========

The accumulator array's RTL is the same in both, and so is every register
that feeds it. The score window's mend is two 16-bit compares, an AND-OR
of two terms and a flop, and the register port's is a synchronizer, a flop
and one more term in ``serve``: together about 8 um2.

To see ABC's own figures, a copy of the flow's synth.tcl outside the
repository wrote the design just before its ABC call (write_rtlil), and
ABC was run by hand on each netlist with the flow's speed script and its
arguments. The two netlists that ABC reads differ by 115 AIG nodes of
63,099. The speed script runs five rounds of restructuring (&syn2, &if -g,
&synch2) and then maps with &nf, which maps for the least depth and
recovers area only within the depth of the deepest path; the &nf of each
earlier round is discarded by the &st that follows it. The final &nf,
with ``-v``:

=============================  =============  ===========
Final mapping                  Release 1.4.1  Release 1.5
=============================  =============  ===========
AIG nodes after restructuring  57,571         58,014
Depth of the deepest path      14             13
Area (ABC's units)             3,125.0        3,250.5
Delay after sizing (stime)     434.8 ps       414.6 ps
=============================  =============  ===========

Release 1.5's deepest path came out one level shallower, and every other
path then had to fit in 13 levels. With ``-R 8`` (13 levels and 8% more,
so 14) the same structure maps to 3,189.5, half of the difference; the
rest is the restructuring's different result, 0.8% more nodes. Two RTLs
between the two, each with one mend alone, mapped to 3,353.3 and 3,356.9
after sizing (release 1.4.1: 3,266.8; release 1.5: 3,397.2), and release
1.4.1's RTL with release 1.5's ID constant moved it by under 1 um2. So the
flow's synthesis moves by up to 130 um2 when a few gates change anywhere
in the block, and release 1.4.1's result lay at the low end of that spread.

``&nf -D``, a delay target, left every mapping as it was in this ABC build
(targets from 5 to 15,000), and the flow's ABC area script gave more area
than the speed script on both RTLs (3,368.3 and 3,434.5 after sizing).

The change
----------

``flow/synth.tcl`` runs the flow's synth.tcl unchanged, but has ABC run a
script written at each run from the flow's speed script with ``-R 10`` on
its &nf lines: the bound is the deepest path's depth and 10%, one level at
13 or 14 levels. After sizing, by hand on the same ABC inputs:

=======================  ==============  ==============  ================  ================
Speed script             Release 1.4.1   Release 1.5     Register mend     Score mend
=======================  ==============  ==============  ================  ================
Flow's                   3,266.8 /       3,397.2 /       3,353.3 /         3,356.9 /
                         434.8 ps        414.6 ps        458.9 ps          430.8 ps
With -R 10               3,240.5 /       3,331.4 /       3,314.6 /         3,313.1 /
                         459.0 ps        438.7 ps        465.0 ps          441.4 ps
=======================  ==============  ==============  ================  ================

Release 1.5's mapping is 66 um2 smaller, and ABC's delay of 438.7 ps lies
within the 414.6 to 458.9 ps that the flow's own script gave the four RTLs.
The spread between the RTLs falls from 130 to 91 um2, so the change does
not remove the restructuring's share of it.

In the flow (``make synth`` at 58641f1): 4,754.0 um2 of cells and 1,825.8
um2 of memories, a starting utilization of 52.55% on the frozen core.
Combinational area by unit: u_accum 1,950.7, u_score_window 413.7, the
rest 1,015.1 um2.

Layout
------

Not yet run.
