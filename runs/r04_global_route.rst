Run 04: first global route, pin access of the score memory
==========================================================

``make -f flow/flow.mk route`` on the clock tree of run 03 stopped in the
router's pin access, before any routing:

.. code-block:: text

   [INFO DRT-0165] Start pin access.
   [ERROR DRT-0073] No access point for u_score_window.u_sram.u_macro/rd_out[0] (fakeram_256x128).
   Error: global_route.tcl, 121 DRT-0073

This is the case that the plan set out to prove at the first global route,
and it fails. The score memory's pins are 24 nm squares on M4 at one edge of
the macro.

First diagnosis and run. The floorplan had put the memory on the site grid,
which left the centre of rd_out[0] 24 nm off an M5 track and 10 nm off an M4
track. The memory was moved by less than one track pitch so that every pin was
centred on both tracks, and the flow was run again from the floorplan
(placement checks passed, placed WNS +94.6 ps). Pin access failed again with
the same message, so the shift was taken out again.

Second diagnosis, read from the memory's LEF and the technology LEF and not yet confirmed by a routing experiment. The memory's LEF obstructs M1 to M4 over the whole macro,
pins included. The only via down to M4, VIA45, has an M4 enclosure of 46 x
24 nm, wider than the pin, so every via access overlaps the obstruction. The
pins can only be reached by a planar M4 wire along the pin's own approach.
Upright, that wire runs west into the pin along M4's preferred horizontal
direction. Turned R270, the pins face north and the same wire would be a
vertical, wrong-way M4 wire, which the router does not offer as an access
point. The rotated memory is therefore unreachable as the plan placed it.

The strip cannot grow in height (84 um against a 62.1 um core), so the memory
cannot stand upright either. The candidates for the next run are a score
history split over two fakeram_256x64 memories (16.72 x 42 um, upright, which
changes the memory count from five to six and needs the plan reviewed again),
or a wider core at a lower utilization, which the outline targets do not
allow. No routing figure exists yet.
