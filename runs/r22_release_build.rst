Run 22: release 1.4's build and its metal revision
==================================================

Run 22 built commit a82c6f1 in a clean checkout from an empty build folder
(``make signoff SIGNOFF_ARGS=--record``): release 1.4 through the closure
stage, release 1.4.1 by the metal ECO on its routed block, and sign-off of
the four configurations, two side by side at 7 threads. It is not signed
off: all four fail on one hold endpoint, and the metal revision also on its
frozen layers and on slew.

::

    SIGNOFF FAIL painter_psa: 27 passed; failed: slack
    SIGNOFF FAIL painter_psa-1g25: 27 passed; failed: slack
    SIGNOFF FAIL painter_psa-metal: 26 passed; failed: frozen, slack, electrical
    SIGNOFF FAIL painter_psa-metal-1g25: 26 passed; failed: frozen, slack, electrical
            fail hold/func/FF: -0.014034 ns (at least 0), u_ingress.g_quarter[1].rot_data_q[42]$_DFF_P_/QN to u_ring.g_ring[1].u_sram.u_macro/wdata_in[42]; 1 of 10383 endpoints miss

Release 1.4 against release 1.3
-------------------------------

=====================================  ==============  ==============  ==============  ==============
Figure (sign-off unless named)         1.3, 889 ps     1.4, 889 ps     1.3, 800 ps     1.4, 800 ps
=====================================  ==============  ==============  ==============  ==============
Setup slack at SS                      +92.9 ps        +91.7 ps        +3.9 ps         +2.7 ps
Hold slack at FF                       +7.8 ps         -14.0 ps        +7.8 ps         -14.0 ps
Power, workload at TT                  41.27 mW        41.44 mW        45.78 mW        45.96 mW
Standard-cell area                     5,340.3 um2     5,453.3 um2     same die        same die
SLVT share (check_placed.tcl)          9.3%            5.8%            same die        same die
Hold buffers (hold_causes.tcl)         840             989             same die        same die
Routed spread at SS                    67.3 ps         74.8 ps         same die        same die
Estimate on a global route             71.1 ps         78.5 ps         same die        same die
Clock-pin slew at TT                   55.0 ps         50.9 ps         same die        same die
Spare cells (check_spares.tcl)         none            323, 0.83%      same die        same die
Worst register to a complete cluster   none            27.1 um         same die        same die
=====================================  ==============  ==============  ==============  ==============

The hold miss is on ring memory 1's write data bit 42. That memory's write
clock arrives 68 ps after the launching register at FF, and the memory
needs 50 ps of hold. The closure stage repaired hold to +10 ps on its own
extraction before the route, and its setup repair then made the path's hold
buffer (hold6504) an SLVT BUFx4, which left -14.0 ps once routed. The
closure stage now repairs hold again after setup repair (commit 251e4d2).

The global route stage repaired hold only where it missed by more than
60 ps, which it did nowhere, and the closure stage found 93 endpoints under
hold on its extraction against the 260 that the global route had estimated
in run 20. It added 159 HB4xp67 cells and 78 clock leaf buffers, changed
573 nets, routed 3,434 crossing nets again, and met one pin without an
access point, which the second incremental route cleared (1,187 s at 8
threads, no full route). Power at 1.25 GHz is 45.96 mW, 0.04 mW under the
goal, against 46.13 mW in run 20.

Release 1.4.1
-------------

The metal ECO joined the same nine spares as in run 21 (clusters 01 and 02,
15.4 to 26.2 um from the counters' clear pins), changed 21 nets, routed one
more again for pin access, and routed with no violation in 811 s at 8
threads. Sign-off counted no cell added, removed, resized or moved and 29
nets rerouted (goal: at most 80); equiv against the patched RTL's
synthesis, rtl against the patched design, crossings, the patched bench and
gate simulation, DRC and LVS passed. Power is 45.97 mW at 1.25 GHz and
41.44 mW at 1.125 GHz, setup the base's. scripts/eco_paths.tcl gives the
slack through the change's nets at SS: +75.0 ps at 800 ps and +164.0 ps at
889 ps, and at FF +159.6 ps of hold, with the held write data on crossing
paths that carry no hold check. The layers, from scripts/layer_changes.py:

======  =======  =====  ====
Layer   removed  added  nets
======  =======  =====  ====
M1      4        55     14
V1      73       151    27
M2      108      238    28
V2      101      269    28
M3      101      247    28
V3      37       155    16
M4      51       102    17
V4      23       27     13
M5      22       19     13
V5      8        4      6
M6      4        2      6
======  =======  =====  ====

Above M4 the changes are those of run 21: the four held data nets, routed
again from the register port, and clock trunks and two new nets that the
router took to M5 and M6. The held data nets' longer low-metal wires leave
8 pins at 0.334 ns of slew against 0.32 ns.

Own scripts
-----------

The reset simulation, the checks of the placed and routed block, the spare
check, the hold buffer count and the closure route passed. Three own scripts
stopped on the spares and were fixed after the run: the scan shift check
(the spare flip-flops are on no chain, e8d7dcc), the clock insertion (their
clock is tied low) and the slack report's hold corner (the held data have
no hold check), the latter two at c67cd77. Run on run
22's blocks at those commits, all eight chains shift and the broken link
fails, the clock insertion gives the spread above, and the slack report
passes at both corners. The routed spread misses 40 ps and stands in
signoff/pending.
