Run 08: clean-checkout build with the ECO stage, and SIGNOFF PASS
===================================================================

Run 08 is the release build. It was made in a fresh clone placed beside the
locked folder, so that the lock check compares it, with an empty build
folder, at 8 threads. Synthesis to routing ran at commit 363d029; the ECO
stage and the sign-off command at commit de0e6bd, whose changes after
363d029 touch only the ECO stage, make's targets and documents, so the
earlier stages' inputs were unchanged by content (the stamps say so). The
clock tree, scan and constraint changes are those of run 07, trial F.

Global routing ended with no overflow. Detailed routing took 48 minutes and
ended with no violation (278,912 um of wire). Sign-off's timing on this base
database, before the ECO stage, found three misses: setup at SS 13.4 ps short
on two endpoints behind group 0's level gate, 71.5 ps of clock slew at TT on
one pin (u_accum.g_group[0].count_align_q), and scan_in[3] reaching its first
flop with no buffer, since the chains are stitched again by leaf after the
ports were buffered. Hold (+2.7 ps at FF) and signal slew (8% to spare) were
met.

ECO stage
---------

The stage extracted the routed database with OpenRCX and timed it at SS, FF
and TT. Its own figures before any change agreed with sign-off's (setup
-13.4 ps, clock slew 71.5 ps). It added 46 cells and resized 2:

.. code-block:: text

   [INFO FLW-0988] eco: scan_in[3] reached 1 pins without a buffer, one added
   [INFO FLW-0992] eco: 1 clock pins of clknet_leaf_19_core_clk_regs moved to clock_leaf_6840
   [INFO FLW-0996] eco: 46 cells added, by master:
   [INFO FLW-0996] eco:   BUFx16f_ASAP7_75t_L         2
   [INFO FLW-0996] eco:   BUFx24_ASAP7_75t_L          1
   [INFO FLW-0996] eco:   BUFx2_ASAP7_75t_L          34
   [INFO FLW-0996] eco:   BUFx3_ASAP7_75t_SL          1
   [INFO FLW-0996] eco:   BUFx4_ASAP7_75t_L           1
   [INFO FLW-0996] eco:   BUFx4f_ASAP7_75t_L          6
   [INFO FLW-0996] eco:   BUFx6f_ASAP7_75t_L          1
   [INFO FLW-0997] eco: 2 cells resized, 95 nets changed, 40058 wires routed again
   [INFO FLW-0998] eco: wire length 278854 um before, 278573 um after
   [INFO FLW-0991] eco after: setup SS 9.8 ps, hold FF 6.9 ps (0 endpoints), 0 slew and 0 capacitance pins over, spare slew 19% and cap 53%, clock pin slew TT 42.0 ps

Three earlier tries at the ECO's routing failed and are kept here. The first
two routed only the changed nets, with the flow's margins (45 new cells) and
then with small margins (4 new cells). Both stopped on a pin without an
access point (DRT-1231) in the router's third pass, the second time on
u_accum.g_candidate[3].u_candidate.product_q[26] SI, far from any new cell,
and each pass swept the whole die at about 10 minutes. The stage now
destroys every wire and routes the block again from its guides (31 minutes
at 14 threads, no violation).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=13`` gave

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 93 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS painter_psa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own script of ``make own-routed`` passed, with every broken input
failing. The record check was not applicable in this run, which wrote
runs/signoff.csv; the release run that follows compares it.

==============================  ==============  ==============  ==============
Figure                          Required        Run 06          Run 08
==============================  ==============  ==============  ==============
Setup, func, SS                 >= 0            +15.4 ps        +9.8 ps
Setup, shift, SS                >= 0            +149.6 ps       +87.3 ps
Hold, SS (worst of both modes)  >= 0            +11.4 ps        +14.3 ps
Hold, FF                        >= 0            -4.2 ps         +6.9 ps
Clock slew, TT                  <= 60 ps        71.3 ps         42.0 ps
Signal slew, SS                 <= 320 ps       335.5 ps        260.7 ps
Port skew, core_clk, func, SS   <= 44.45 ps     33.9 ps         14.7 ps
Insertion spread, SS, routed                    66.4 ps         56.8 ps
Insertion p5 to p95, SS                         39.1 ps         23.4 ps
Insertion spread, FF, routed                    48.1 ps         43.7 ps
Mean insertion, SS / FF                         308.1 / 197.8   308.4 / 194.0
Hold buffers (flow, after GRT)                  3,827           2,297
Placed cells                                    41,160          39,725
Cell area                                       5,623 um2       5,526 um2
Utilization                                     60.0%           59.2%
Wire                                            278,158 um      278,631 um
Power (workload, TT)                            43.4 mW         43.3 mW
IR drop                         <= 3%           1.66%           1.66%
Excepted endpoints                              6,972           2,258
==============================  ==============  ==============  ==============

Insertion figures are from scripts/clock_insertion.tcl (midpoint of early and
late arrival, extracted); the others from sign-off. Shift setup is now
limited by scan_en reaching the cfg_clk registers within one core_clk period,
which the earlier constraints did not bound.

Release 1.0
-----------

In the same checkout, ``make handoff``, ``make handoff-check`` and ``make
handoff-bad`` passed (the check read every view back; a LEF with two pins
swapped and a Liberty with one arc edited failed it). The checkout was then
brought to commit b67bab5, which adds runs/signoff.csv and one reworded row of
the integration notes, and ``signoff run signoff/painter_psa.toml --release``
printed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS painter_psa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

- Setup, func, SS, +9.8 ps: u_accum.g_candidate[3].u_candidate.whole_symbols_q[2]
  to u_accum.g_candidate[0].u_candidate.west_q[3] D, a configuration path
  across the candidate tiles whose capture leaf is one of the earliest.
- Hold, FF, +6.9 ps: u_ingress.g_quarter[0].rot_data_q[1] to ring 0's
  wdata_in[1], the memories being kept early.
- Setup, shift, SS, +87.3 ps: scan_en to u_reg_if.reg_rdata[27] SE.

Triage of the sign-off reports (``scripts/timing_triage.py --only signoff
--rows 4``):

.. code-block:: text

   setup (ps slack): 1 endpoints in 1 groups, 0 failing, worst 9.79 at func/SS
     func/SS  u_accum.g_candidate[3]  u_accum.g_candidate[0]  clkbuf_2_1__f_u_accum.g_candidate[0].u_candidate.lower_clk  1  0  9.79
   hold (ps slack): 8 endpoints in 8 groups, 0 failing, worst 6.94 at func/FF
     func/FF   u_ingress.g_quarter[0]  u_ring.g_ring[0]    memory_clock_buffer_0                       1  0  6.94
     func/FF   u_accum.g_candidate[1]  u_accum.g_group[1]  clkbuf_3_1__f_u_accum.g_group[1].level_clk  1  0  7.85
   pulse width: no endpoint below 10 ps
   clock slew: no pin within 5 % of its limit
   slew: no pin within 5 % of its limit
   capacitance: no pin within 5 % of its limit

Weaknesses seen in this run
---------------------------

- The routed insertion spread (56.8 ps at SS) is larger than the 37.0 ps
  that the balance step estimated at the clock tree. The latest sinks are
  the ECO's own clock leaf for count_align_q (+36.8 ps from the mean) and
  the ingress level gates and the score window's entry gate (+20 to +30 ps),
  whose subtrees a delay buffer cannot pull in. Placement estimates put the
  lower-metal leaf wires too fast.
- The ECO routes the whole block again, so it costs as much as the route
  stage. An incremental route was not made to work (DRT-1231).
- Fanout is not limited by the Liberty or the SDC, so it was not checked.
