Runs
====

Each row is one run of the flow that decided something. Figures at SS with the
func SDC (from run 17 on, at the 1.25 GHz grade's 800 ps); before the clock tree they use ideal clocks and placement
parasitics, and all rest on typical-only memory views, so they are estimates.

====  ========================  ========  =========  =======  ======  ========  ====  =========  ==========
Run   RTL and settings          Commit    Stage      WNS ps   TNS ps  Hold ps   Ovfl  DRC        Cell area
====  ========================  ========  =========  =======  ======  ========  ====  =========  ==========
01    16 candidates             29f1998   synthesis  n/a      n/a     n/a       n/a   n/a        7,769 um2
01    10 candidates             a47e48e   synthesis  n/a      n/a     n/a       n/a   n/a        5,730 um2
02    10 candidates             a47e48e   placement  +95.4    0       not run   n/a   not run    55.2% util
03    stock clock tree          a47e48e   cts        -13.5    -21     -27.0 FF  n/a   not run    not read
04    first global route        a47e48e   grt        stopped  n/a     n/a       n/a   n/a        DRT-0073
05    8 candidates, upright     2fddd04   grt        n/a      n/a     n/a       6     n/a        n/a
05    reserve 0.15 on M2/M4/M6  5270026   sign-off   +8.0     0       +2.5 FF   0     2,373 (1)  5,715 um2
06    clean checkout            70eb9d4   sign-off   +15.4    0       -4.2 FF   0     0          5,623 um2
07    tree balance, trial F     44b5bf4   grt        met      0       met       0     n/a        5,510 um2
08    ECO stage, release        de0e6bd   sign-off   +9.8     0       +6.9 FF   0     0          5,526 um2
09    EVENTS ECO, by hand       7782a1e   sign-off   -3.3     n/a     -25.6 SS  n/a   0          n/a
10b   EVENTS ECO in make        01f3f99   extracted  +8.7     0       -11.5 FF  n/a   not run    n/a
10e   EVENTS ECO, clean         24b5005   sign-off   +4.8     0       +6.3 FF   n/a   12411 (2)  5,570 um2
10f   EVENTS ECO, release 1.1   5103cb3   sign-off   +4.8     0       +6.3 FF   n/a   0          5,570 um2
11    folded RTL, 1.0's flow    36ef7d8   sign-off   +12.5    0       +6.8 FF   0     0          5,559 um2
12j   gates at the leaves       0eeca48   cts        met      0       met       n/a   n/a        5,367 um2
13b   first recovery run        3b5980f   sign-off   +10.8    0       +9.0 FF   0     not run    5,311 um2
14    recovery, release flow    e0c1cfa   sign-off   +13.0    0       +7.6 FF   0     0          5,330 um2
15    14 with clock on M4-M7    695a687   eco        same     as 14   same      0     n/a        same
16    release 1.2 build         9907d27   sign-off   +13.0    0       +7.6 FF   0     0          5,330 um2
17    1.2's flow at 800 ps      5546c12   sign-off   +3.9     0       +7.8 FF   0     0          5,340 um2
18    balance on a global rte   3703288   grt        -20.9    n/a     n/a       0     stopped    n/a
19    release 1.3 build         673c820   sign-off   +3.9     0       +7.8 FF   0     0          5,340 um2
20    spares, first build       9234efe   eco        +7.1     0       +9.6 FF   0     0          n/a
21    metal revision trials     caef139   sign-off   +5.7     0       +9.0 FF   n/a   0          5,495 um2
22    release 1.4 build         a82c6f1   sign-off   +2.7     0       -14.0 FF  0     0          5,453 um2
23    hold after setup repair   251e4d2   sign-off   +8.1     0       +7.7 FF   0     0          5,454 um2
24    release 1.5, first build  dbed347   sign-off   +12.5    0       +9.9 FF   0     0          5,489 um2
25    release 1.5 build         6a38d70   sign-off   +0.3     0       +7.4 FF   0     0          5,491 um2
26    relaxed ABC mapping       58641f1   sign-off   +0.5     0       +9.8 FF   0     1          5,444 um2
26b   closure stage mended      9561a46   sign-off   +14.4    0       +7.3 FF   0     0          5,444 um2
====  ========================  ========  =========  =======  ======  ========  ====  =========  ==========

(1) Router markers found by sign-off's check, nearly all at decap cells
that the fill step added after  routing; the router itself ended with none.
Shift-mode setup was -47.1 ps at SS on scan_en, fixed in the constraints
after this run.
(2) Release 1.1's ECO database: the stage extracted the block before
writing it, and extraction rewrote the wires (r10_events_hold.rst). Run 09's
and 10b's figures are of the same change, before its timing was closed.

Records: r01_first_synthesis.rst (the candidate count), r02_placement.rst
(placed timing and the supply connection), r03_clock_tree.rst (the stock
tree's skew), r04_global_route.rst (pin access of the memories),
r05_upright_score_memory.rst (the score memory change, the clock tree, the
first routed database and the first whole sign-off run),
r06_clean_signoff.rst (the build from a clean checkout and its sign-off run,
with the worst paths and the congestion report), r07_clock_balance.rst (the
clock tree balance, the chains stitched by leaf and the planned scan_en tree,
judged at the clock tree and global routing), r08_release_signoff.rst (the
release build, its ECO stage and SIGNOFF PASS), r09_events_eco.rst (release
1.1's ECO, its first attempts and hand sign-off), r10_events_hold.rst (the
ECO stage in make: counter clock, hold, the extraction that rewrote the
wires, and release 1.1), r11_baseline.rst (the folded RTL built with
release 1.0's flow: power by group, hold buffers by cause and insertion by
subtree, against which release 1.2 is measured), r12_recovery_trials.rst
(the clock structure and hold trials at the clock tree stage) and
r13_first_recovery.rst (the first recovery run and its incremental closure
route), r14_recovery_release.rst (runs 14 to 16: the recovery run that
passed sign-off, the clock layer trial and release 1.2's build),
r17_trial_800.rst (release 1.2's flow at 800 ps and its path classes),
r18_clock_attempts.rst (the clock layer question and the balance on a
global route), r19_release.rst (release 1.3's build at both grades),
r20_spares_first_build.rst (release 1.4's first build: the flow's scripts
and the spares, the global route's hold estimate, pin access in the closure
route), r21_metal_trials.rst (the metal revision's three attempts at
keeping M5 and above), r22_release_build.rst (release 1.4 and 1.4.1
from a clean checkout), r23_hold_rebuild.rst (release 1.4 rebuilt with
hold repaired after setup repair, signed off), r24_release15_first_build.rst
(release 1.5's first build: port skew at the scan chain ends, power at 1.25
GHz, the starting utilization), r25_release15.rst (release 1.5 from a
clean checkout) and r26_synthesis_depth.rst (where release 1.5's 130 um2
of synthesized area came from, the relaxed mapping, and release 1.5's
build with the closure stage's second pass).
routed_r26.png is release 1.5's routed layout with the spare clusters and
the revision pairs highlighted (run 26b, made by ``make -f flow/flow.mk
spares-picture``), and routed_r15.png the same picture of run 25's earlier
layout of release 1.5's RTL. routed_r14_spares.png is release 1.4's routed layout with the spare
clusters and the revision pairs highlighted (run 22, made by ``make -f
flow/flow.mk spares-picture``).
routed_r13.png is release 1.3's routed layout (run 19, made by ``make -f
flow/flow.mk routed-picture``).
routed_r12.png is release 1.2's routed layout (run 14, made by ``make
routed-picture``). routed_events.png is release 1.1's routed layout
with the ECO's cells highlighted (run 10f, made by ``make events-picture``). placed.png is the placed
layout of run 02, routed.png the routed layout of run 08 (macros, slice
registers and clock wires). signoff.csv holds the main figures of run 26b
for release 1.5 (painter_psa and painter_psa-1g25) and of run 23 for release
1.4.1 (painter_psa-metal and painter_psa-metal-1g25), written by the sign-off
command with --record.
