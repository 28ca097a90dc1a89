Run 20: release 1.4's first build
=================================

Run 20 built release 1.4's RTL (commit 1cce423: the revision field and one
kept module a counter) with the spare clusters placed before global
placement, in the development build folder at 8 threads. It stopped four
times before the closure stage finished, each time on a script that met the
spares or a router fault, and each stop was fixed at its cause before the
stage ran again.

Stops and fixes
---------------

====  ================  ==================================================  ======================================
#     Stage             What stopped it                                     Fix
====  ================  ==================================================  ======================================
a     placement check   ``FAIL supply: 610 supply pins on no net``: the     supplies joined before dont_touch is
                        spares and the revision cells were dont_touch        set (flow/spares.tcl, flow/pdn.tcl)
                        before global_connect, which skips such cells
b     clock tree        ``invalid command name "NULL"``: the balance's      the walk stops at a cell without an A
                        walk up a spare flip-flop's clock reached its tie   pin (flow/clock_balance.tcl)
                        cell, which has no input
c     clock tree        ``ODB-0362 Attempt to destroy dont_touch instance   the sweep of idle buffers skips
                        spare_c00_buf_0``: the scan restitch removes        dont_touch cells (review M5)
                        buffers that drive nothing
d     closure stage     ``GRT-0703 No segment was found in the routing      setup repair without removing
                        that connects to the pin position`` at the first    buffers (flow/eco.tcl)
                        accepted removal of a buffer (hold5948) in setup
                        repair
====  ================  ==================================================  ======================================

Stop d was traced with the resizer's debug output in a copy of the stage::

    [DEBUG RSZ-unbuffer_move] ACCEPT UnbufferMove hold5948/Y: Removed buffer hold5948
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The buffers that setup repair would remove there are the hold buffers that
the stage has just placed, so the repair now sizes, swaps and buffers only.

Timing before the closure stage
-------------------------------

=========================  ==================================================
Stage                      Figures (SS, 800 ps)
=========================  ==================================================
Placement                  323 spares in 17 clusters, worst register 27.0 um
                           from a complete cluster (first placement, 306
                           spares before review M3)
Clock tree                 setup repaired at 168 endpoints to +10.4 ps,
                           262 hold buffers
Global route               no overflow; setup repaired at 730 endpoints to
                           +10.0 ps (316 cells resized, 248 of them in Vt,
                           96 buffers)
Detailed route             23 min at 8 threads
Closure stage, extracted   -11.4 ps before repair, hold +6.4 ps at FF
=========================  ==================================================

The closure stage then put 79 clock leaves over 50 ps at TT on buffers of
their own, and added 8 repair buffers and 33 hold buffers, and repaired setup without removing
buffers. It changed 421 nets and found 2,594 untouched nets with M1 or M2
guides over 201 new, moved or resized cells, against 161 and 1,156 in
release 1.3's build.

Pin access in the closure route
-------------------------------

The closure route stopped twice on a pin without an access point, each on
a flop whose cell and neighbours the stage had not touched
(``u_frame_sync.g_group[6].prev_q[25]/SE`` after 313 s, then
``u_quadrant...votes_q[6]/D`` after 722 s). The router rips up untouched
nets to clear the violations of the first iterations (2,229 to 4,385 here)
and meets pins for which it computed no access, one at a time. The stage
then routed the whole block again, which breaks its own target of routing
only what it changes. It now destroys the nets of each such cell and
repeats the incremental route up to four times before it routes the whole
block.
