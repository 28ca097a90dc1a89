Run 04: first global route, pin access of the memories
======================================================

``make -f flow/flow.mk route`` on the clock tree of run 03 stopped in the
router's pin access, before any routing:

.. code-block:: text

   [INFO DRT-0165] Start pin access.
   [ERROR DRT-0073] No access point for u_score_window.u_sram.u_macro/rd_out[0] (fakeram_256x128).
   Error: global_route.tcl, 121 DRT-0073

This is the case that the plan set out to prove at the first global route:
the rotated score memory's pins are 24 nm squares on M4, reached by a via
from M5. The floorplan had put the memory on the site grid, which left the
centre of rd_out[0] at x = 87.000 um and y = 22.918 um. The M5 tracks lie at
0.012 + n x 0.048 um and the M4 tracks at the same pitch in y, so the pin was
24 nm off an M5 track and 10 nm off an M4 track, and no via fits inside it.
The pin pitch (0.288 um) is six track pitches, so every pin of the edge was
off by the same amount.

Fix: ``flow/footprint.tcl`` now moves each memory by less than one track
pitch after placing it, so that its first signal pin is centred on an M5 track
and an M4 track. The score memory moved from (86.94, 6.21) to (86.928, 6.200)
um, and rd_out[0] is now centred at (86.988, 22.908) um, on both tracks. The
placement checks still pass and the placed WNS is +94.6 ps.

The routing run on the moved memories was in progress when this record was
written; its overflow and pin access are not recorded here.
