Runs 14 to 16: recovery runs and release 1.2's build
======================================================

Run 14 built commit e0c1cfa from an empty build folder in a clean checkout
(``make signoff SIGNOFF_ARGS=--record``): run 13's flow with the clock gate
groups of trial 12j, stray ungated registers moved to full leaves, 10 ps of
setup margin at the clock tree and global route and 15 ps in the closure
stage, different names for inserted buffers and their nets, and the input
port nets held through hold repair. It gave SIGNOFF PASS::

    SIGNOFF PASS painter_psa: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The closure stage routed 1,779 of about 40,000 nets (223 changed, 1,556 whose
M1 or M2 guides cross one of 114 new or resized cells) in 740 s at 8 threads,
with no DRT-1231 stop and no violation left. Before its repairs the block had
83.0 ps of clock-pin slew at TT on the longest gate leaves, which the stage
brought to 53.4 ps by giving 55 leaves a BUFx4 beside their far registers.

Run 15 added ``set_routing_layers -clock M4-M7`` to the global route hook,
so that the gates' leaf nets would route on the layers that the estimate
assumes. Its closure stage printed the same figures as run 14's line for
line (setup 3.9 ps before and 13.0 ps after, 83.0 ps of clock slew, 1,779
nets), and global routing printed no clock layer range, so the setting had
no effect. It was taken out again (510f279) and run 15 was stopped before
its sign-off.

Run 16 is release 1.2's build: the same flow as run 14 at commit 9907d27,
from an empty build folder in a clean checkout, with ``--record``. Its
closure stage gave the same figures as run 14's (1,779 nets, no violation,
setup 13.0 ps and hold 8.5 ps on its own extraction), with the route in
686 s at 8 threads.

==========================================  ==============  ==============  ==============
Figure (sign-off unless named)              Run 10f (1.1)   Run 11          Run 14
==========================================  ==============  ==============  ==============
Setup slack at SS                           +4.8 ps         +12.5 ps        +13.0 ps
Hold slack (worst corner)                   +6.3 ps         +6.8 ps         +7.6 ps
Power, workload at TT                       43.31 mW        43.46 mW        41.31 mW
  clock network                             4.25 mW         4.41 mW         2.85 mW
  registers                                 4.51 mW         4.52 mW         4.54 mW
  hold buffers                              0.73 mW         0.76 mW         0.22 mW
  memories                                  28.09 mW        28.09 mW        28.09 mW
  combinational                             5.73 mW         5.69 mW         5.63 mW
Standard-cell area                          5,569.6 um2     5,558.8 um2     5,330.4 um2
Clock buffers and gates                     1,168           1,208           600
Hold buffers (hold_causes.tcl)              2,422           2,359           931
Routed spread at SS (clock_insertion.tcl)   56.8 ps (1.0)   55.5 ps         80.5 ps
Estimated spread at the clock tree stage    37.0 ps (1.0)   36.3 ps         36.6 ps
Closure route, nets                         2,263 (ECO)     40,014          1,779
Closure route, time                         3,077 s at 14   2,128 s at 14   740 s at 8
SLVT share of cells                         8.2%            12.2% (CTS)     8.8%
==========================================  ==============  ==============  ==============

Release 1.1's routed spread and estimate are release 1.0's (run 08), on
which its ECO was made. The times were taken beside other runs.

Hold buffers by cause in run 14 (hold_causes.tcl at FF): 187 on scan links,
9 on functional paths, 541 on port rows and 194 at memory inputs, 884 of them
HB4xp67. The port rows still hold most of them, because sym_in has no
minimum input delay and the IN registers sit at the mean.

The routed spread target was missed. Three attempts went at it: the groups
and sizing of trials 12c to 12g (run 13b, 64.0 ps), smaller groups and the
stray registers of trial 12j (run 14, 80.5 ps) and clock nets on M4 to M7
(run 15, no effect). The cause is the same in all three. Each gate drives
up to 12 registers over up to 40 um of leaf wire on M1 to M3, at about twice
the resistance of the M5 wire that the estimate assumes. The routed gated
registers come out about 20 ps later than estimated and the ungated ones,
16 registers within 20 um on a BUFx8, about 5 ps later. In run 14 the
closure stage's 55 slew buffers added a cell below some of those leaves,
which took the latest registers to 46.7 ps after the mean, while the
earliest ungated leaves sat 33 ps before it. The next step is to size and
split the gate groups on the routed leaf resistance, so that no leaf needs
a slew buffer and the estimate sees the wire the router lays. It stands in
signoff/pending.

Release
-------

Run 16's sign-off printed::

    SIGNOFF PASS painter_psa: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Its figures went to runs/signoff.csv (commit 66cd942). At that commit,
``signoff run signoff/painter_psa.toml --release`` on run 16's build
printed ``SIGNOFF PASS painter_psa: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with the record compared. ``make
handoff`` wrote the views, read each back (``hand-off: PASS``) and found
``outline and 644 pins (664 shapes) equal release11_pins.tsv``; ``make
handoff-bad`` failed on both broken views as it must. The own scripts on run
16's build passed, each broken input failed, and ``make recovery-targets``
failed on the spread alone (931 hold buffers within 1,150; spread 80.5 ps).
