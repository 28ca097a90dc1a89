Run 21: the metal revision on release 1.4's first routed block
==============================================================

The metal ECO (eco/metal.tcl) was tried on run 20's routed block (its
closure stage had routed the whole block again after two pin-access stops)
before the release build, and that block and the result were signed off at
1.25 GHz with ``--out`` of their own. The frozen table and the goals of the
metal configurations had been committed before the first try (caef139).

Connections
-----------

The connection step found the counters' clear at three pins in each
counter, the four held data flops with QN only, and nine spares in the two
clusters nearest the counters:

=====================  ======================  ====================  =============
Spare                  Cell                    Function              Distance
=====================  ======================  ====================  =============
spare_c02_nand2_1      NAND2x1                 bits 1:0 set          19.9 um
spare_c02_nand2_0      NAND2x1                 bits 3:2 set          20.9 um
spare_c02_nor2_0       NOR2x1                  bits 3:0 zero         21.0 um
spare_c02_inv_0        INVx1                   bits 3:0 not zero     20.2 um
spare_c02_inv_1        INVx1                   clear inverted        20.7 um
spare_c02_aoi21_1      AOI21x1                 clear of counter 3    20.8 um
spare_c01_aoi21_1      AOI21x1                 clear of counter 2    17.9 um
spare_c02_aoi21_0      AOI21x1                 clear of counter 1    15.4 um
spare_c01_aoi21_0      AOI21x1                 clear of counter 0    26.2 um
=====================  ======================  ====================  =============

Distances are from the centre of the counters' clear pins (59.8, 3.1 um).
21 nets changed their pins, against the plan's 22, and the incremental
global route gave each of them guides on M1 to M4 that reach every cell.

Attempt 1: every changed net routed again from M1 to M4 guides
---------------------------------------------------------------

The detailed route stopped twice on pins without an access point, on the
same two flops as the closure stage of run 20, and finished in its third
attempt (1,475 s at 8 threads) with no violation. Sign-off of the result at
1.25 GHz (painter_psa-metal-1g25):

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 12 pins over; worst spare_c02_nand2_1/A 0.3515 ns (at most 0.32)
    FAIL  frozen       12 of 16 items passed
            fail layer/V4: 13 changes: _04502_ (VIA45 new at 14.364 22.812), ... clknet_0_cfg_clk (VIA45 new at 6.3 13.644) and 8 more
            fail layer/M5: 13 changes
            fail layer/V5: 4 changes: _04502_ (VIA56 gone from 6.636 22.736), ...
            fail layer/M6: 4 changes
    SIGNOFF FAIL painter_psa-metal-1g25: 26 passed; failed: frozen, electrical, goals, record

equiv, rtl (the patched RTL), crossings, gate simulation of the patched
bench, timing (+5.7 ps of setup at SS, +9.0 ps of hold), clocks, DRC, LVS
and the cell counts of the frozen check all passed: no cell was added,
removed, moved or resized. The goals failed on power alone (46.135 mW), as
the base block's own sign-off did (46.133 mW, run 20). scripts/layer_changes.py
compared the two routed blocks' wires and vias by layer:

======  =======  =====  ====
Layer   removed  added  nets
======  =======  =====  ====
M1      4        44     12
V1      88       159    31
M2      165      272    36
V2      166      308    36
M3      164      297    36
V3      56       172    23
M4      60       117    24
V4      21       30     13
M5      21       18     13
V5      8        2      4
M6      4        1      4
======  =======  =====  ====

36 nets changed their wires, within the plan's estimate of 40. The causes
of the changes above M4:

- The four held data nets (_04502_ to _04505_) run from the register port
  at the west end across a third of the strip on M5 and M6. Routed again
  from guides on M1 to M4, they lost their M5 and M6 wires, and their
  longer low-metal wires put the QN pins of their SDFHx1 drivers over the
  slew limit (0.35 ns against 0.32 ns).
- The router left its guides for two of the new nets (eco_clear_2 and
  eco_clear_n took vias up to M5).
- To clear violations of its first iteration it ripped up and routed again
  clock trunks (``clknet_0_cfg_clk``, ``clknet_0_core_clk``,
  ``core_clk_regs``, ``delaynet_0_``) and three scan_en nets, some of them on M5, as sign-off's
  closing notes warn for this router.

Attempt 2: untouched nets without guides, route held to M4
-----------------------------------------------------------

To keep the router off the untouched nets, their guides were cleared and the
route was held to M1 to M4 (set_routing_layers -signal M1-M4). The router
stopped at once:

::

    [ERROR DRT-0415] Net sym_in_data[0] already has routes.

A routed net without guides is refused, so the router cannot be kept off
the untouched nets this way, and with their guides left in place a top
layer below M7 stops it (DRT-0155 in sign-off's closing notes).

Attempt 3: nets that only gain pins keep their wires
-----------------------------------------------------

The four held data nets only gain a pin, so their wires were kept and the
router was left to add the branch to the new pin, with every other changed
net routed again as before. The route stopped three times on pins without
an access point (the two flops of attempt 1 and ``u_regs.read_stage_q[14]/SI``)
and finished in its fourth attempt (2,179 s at 7 threads) with no
violation. The router ripped up and routed again the four held data nets
all the same, and the layer comparison is the same above M4:

======  =======  =====  ====
Layer   removed  added  nets
======  =======  =====  ====
M4      52       106    23
V4      21       30     13
M5      21       18     13
V5      8        2      4
M6      4        1      4
======  =======  =====  ====

32 nets changed their wires in all. The three attempts leave M5 and M6
changed on the same nets: the four held data nets, which start on M5 and M6
at the register port, and the clock trunks and scan_en nets that the router
moves to clear violations. With this router a route on a routed block
cannot be held off M5 while other nets keep guides there, and it does not
extend a routed net without routing it again. Sign-off's closing notes give
the way that holds whole masks: the held nets made special wiring in a
scratch session from the DEF, the changed nets routed there, and their
wiring spliced back. That is not built yet.

The frozen layers of the metal configurations (V4 to M9) therefore fail on
every attempt, and stand in signoff/pending with the best figure: 13 nets
changed on V4 and M5, four on V5 and M6, nothing on V6 to M9.
