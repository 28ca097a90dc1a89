Run 13: first recovery run
==========================

Run 13 built the recovery flow of trial 12g (clock gates at the leaves, the
tree from the ports only, chains in falling order of leaf arrival, HB delay
cells, power recovery above 40 ps, fanout limit of 32) from an empty build
folder in a clean checkout of commit dec4d40, up to routing. Its closure
stage ran twice: first with the incremental route of commit 15cb215 (13a),
then, because ``make own-routed`` found the stage's script changed, with
commit 3b5980f (13b). Sign-off was run on both databases. Run 13 is a
development run: its stages did not come from one commit.

The closure stage routed only what it changed, with no DRT-1231 stop::

    [INFO FLW-0994] eco: 709 changed nets, their wires destroyed
    [INFO FLW-0995] eco: 3164 crossing nets, untouched but with M1 or M2 guides
      over 358 new, moved or resized cells, their wires destroyed
    [INFO FLW-0997] eco: 2 cells resized, 709 changed nets, 3164 crossing nets,
      3873 rerouted nets, full route 0, detailed route 823 s on 8 threads,
      0 violations

That is 3,873 of about 40,000 nets and 13.7 minutes at 8 threads, beside
three other runs, against run 08's full route of 31 minutes at 14 threads.

Sign-off of 13a failed on names: the closure stage named about 300 port
buffers and their nets alike (port_buffer_5545 and on), as run 11's had with
one pin delay, so the netlist did not read back. Those buffers were there
because hold repair had put an HB4xp67 on each sym_in and register-port net
ahead of the port's own buffer, and the closure stage then buffered each
port again (319 BUFx2). The sign-off of 13b, whose names differ, passed 26
checks; drc and lvs did not run, since it started before the stage had
written its GDS, and record failed on the new figures.

==========================================  ==============  ==============
Figure (sign-off unless named)              Run 11          Run 13b
==========================================  ==============  ==============
Setup slack at SS                           +12.5 ps        +10.8 ps
Hold slack at FF                            +6.8 ps         +9.0 ps
Power, workload at TT                       43.46 mW        41.13 mW
  clock network                             4.41 mW         2.58 mW
  hold buffers                              0.76 mW         0.19 mW
Standard-cell area                          5,558.8 um2     5,310.5 um2
Hold buffers (hold_causes.tcl)              2,359           799
Port skew at the IN and OUT rows            29.8 ps         36.5 ps
Clock-pin slew at TT                        50.7 ps         49.7 ps
Routed spread at SS (clock_insertion.tcl)   55.5 ps         64.0 ps
Estimated spread at the clock tree stage    36.3 ps         43.3 ps
Closure route                               40,014 nets,    3,873 nets,
                                            full            incremental
==========================================  ==============  ==============

Power, area and hold met their targets. The routed spread did not, and it lay
20.7 ps over its estimate. By kind, the gated registers came out 23 ps later
than estimated and the ungated ones 6 ps later: each gate drives its
registers over up to 40 um of leaf wire, which the router laid on M1 to M3,
at about twice the resistance of the M5 wires that the estimate assumes. The
ungated leaves, 16 registers within 20 um on a BUFx8, see less of it.

Fixes that followed: inserted buffers and their nets take different names
(3b5980f), hold repair holds the input port nets so that delay cells go
behind the port buffers (e0c1cfa), setup is repaired with 10 ps to spare at
the clock tree and global route and 15 ps in the closure stage (2915c81),
smaller clock gate groups and stray ungated registers moved to full leaves
(0eeca48), and clock nets routed on M4 to M7 (695a687).
