Run 24: release 1.5's first build
=================================

Run 24 built release 1.5's RTL (commit dbed347: release 1.4.1's EVENTS
clear select folded into rtl/, ID 0x50534133, the core's hold-off while the
register port is in reset, and both halves of LOCK_LIMIT taken at argmin
stage 2) with release 1.4's flow, from an empty build folder (``make eco``
at 8 threads). Sign-off of its block was then run by hand, both grades side
by side at 7 threads, with the bench of commit ae4ddf3.

The flow took 67 minutes to the closure stage's GDS. Global routing ended
with no overflow, and the closure stage read::

    eco before: setup SS 0.2 ps, hold FF -6.4 ps (6 endpoints) ...
    eco after: setup SS 12.5 ps, hold FF 9.9 ps (0 endpoints) ... clock pin slew TT 50.1 ps

Sign-off passed every check but three:

::

    fail port_skew/func/SS/core_clk: 0.045717 ns (at most 0.04), u_accum.entry_phase_q[2]$_DFF_P_/CLK at 0.2339, mean 0.2796; 3 of 558 port registers over
    fail power_mw: 46.067 (at most 46)
    fail excepted_endpoints: 2502, recorded as 2496 (within 0.02)
    SIGNOFF FAIL painter_psa-1g25 (not signed off): 26 passed; failed: clocks, goals, record
    SIGNOFF FAIL painter_psa (not signed off): 27 passed; failed: clocks, record

=====================================  ==============  ==============
Figure (sign-off)                      800 ps          889 ps
=====================================  ==============  ==============
Setup slack at SS                      +12.5 ps        +101.5 ps
Hold slack at FF                       +9.9 ps         +9.9 ps
Power, workload at TT                  46.07 mW        41.53 mW
Standard-cell area                     5,489.1 um2     same die
Port skew at SS                        45.7 ps (40)    45.7 ps (44.45)
Static IR drop                         1.82%           1.64%
=====================================  ==============  ==============

Port skew. The register that sign-off found is scan chain 5's last flop,
which drives scan_out[5], so sign-off counts it as a port register. It sits
on the ungated part of the tree, whose registers arrive about 40 ps before
the mean (the cause of the clock spread on the open list). The own port-skew
check walked only the symbol ports and saw the IN row's worst at 43.4 ps
(u_ingress.in_valid_q), also over 40 ps. The clock tree stage balances the
port registers on placement estimates, and the closure stage's clock-leaf
buffers for slew then shift the mean. The closure stage now puts a BUFx2
ahead of the clock pin of every port register (scan chain ends included)
that its own estimate puts more than 20 ps early, and the own check has a
row for the chain ends. A first trial of that step with an HB1xp67 gave 152
ps of clock-pin slew at TT on a group of eight registers, so the buffer is
a BUFx2.

Power. The 1.25 GHz grade's goal of 46.0 mW was missed by 0.07 mW, against
45.97 mW in release 1.4 (run 23). The cell area rose by 35 um2. Synthesis
alone gives 130 um2 more cells for release 1.5's RTL than for release
1.4.1's (the mends add about 8 um2), which also moves the starting
utilization to 53.07% (open list, starting_utilization). The closure stage
now recovers power on extracted parasitics where setup slack exceeds 25 ps.

The record failure is the figures of release 1.4 and is renewed by the
release build. The slice-site check read 1,664 of 1,664 slice registers
within 1 um after detailed placement and after routing. The build's
synthesis stamp was then lost: ``make signoff`` found design.json changed
(its bench, not its RTL) and started synthesis again, which was stopped.
Synthesis now counts only design.json's RTL file list, and the release
build is made in a clean checkout (run 25).
