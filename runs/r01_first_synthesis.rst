Run 01: first synthesis and the candidate count
===============================================

The first synthesis of the full RTL ran with 16 candidates, the planned
count, through the flow's synthesis step (Yosys with read_slang, ASAP7 LVT
and SLVT at the slow corner, no ABC, no adder map).

==================  ===========  ==========
Figure              16 (first)   10 (frozen)
==================  ===========  ==========
cells               60,293       44,404
logic cells         53,180       38,737
buffers             3,484        2,620
flops               6,941        5,529
clock gates         167          133
macros              5            5
cell area (um2)     7,769        5,730
==================  ===========  ==========

Trial syntheses of the same RTL at 10 and 12 candidates gave 42,399 and
48,604 cells, so one candidate costs about 2,900 cells at synthesis, more than
the plan's estimate of 1,100. Its count stage splits 32 lanes at the boundary
for four levels, and the score stages hold the closed bins, the distances and
the products.

The plan sets the count once, from the first synthesis, to come nearest
50,000 placed cells. Repair, buffering and the clock tree add 10 to 20% at
placement, so 16 candidates would place at about 70,000 cells, 12 at about
55,000 and 10 at about 49,000. The count was set to 10 (offsets -5 to +4),
and the score memory stays fakeram_256x128 with 80 of its 128 bits used.
The placed count of that choice is in the run table.
