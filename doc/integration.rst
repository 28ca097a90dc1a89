Painter-PSA integration notes
=============================

Painter-PSA is delivered as one hard block, ``painter_psa``, placed in the
strip between carrier recovery (north) and the demapper and FEC (south). This
note collects what the chip level needs to connect and time it. Port and
register details are in the interface description.

Placement and pins
------------------

==================  ========================================================
Item                Value
==================  ========================================================
Outline             229.5 x 57.24 um die, 227.34 x 55.08 um core, fixed at
                    RTL freeze
North edge          sym_in_valid (middle) and sym_in_data, lane 0 westmost
South edge          sym_out_valid (middle), sym_out_data and sym_out_start,
                    lane 0 westmost, each start flag beside its lane's data
West edge           core_clk, cfg_clk, both resets, register port and scan
Supplies            VDD and VSS on M9; M8 and M9 carry only power
Signal layers       M1 to M7
==================  ========================================================

Timing at the boundary
----------------------

Budgets are those of the specification, counted from the mean clock arrival
at the block's port registers: sym_in 310 ps of input delay, sym_out 356 ps
of output delay, the register port 2.0 ns on cfg_clk. Every port is driven
by a BUFx2_ASAP7_75t_L and loads 4 fF. core_clk and cfg_clk are asynchronous.
The resets are asynchronous at the pins and synchronized inside, so they need
no timing at the chip level beyond their minimum low times (8 core_clk cycles
and 4 cfg_clk cycles).

Test
----

scan_en selects shift in every clock gate and scan flop. The block has eight
chains: scan_in[0] to scan_out[0] holds the cfg_clk flops, the other seven the
core_clk flops. Both clocks shift at up to 100 MHz.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty timing models at
SS and FF (one corner a session, with the ports' driving cell removed so the
chip level supplies its own), the routed netlist, the SPEF and the SDC of
both modes into build/handoff. The block is not signed off yet: three small
misses of run 06 stand in signoff/pending. The SDC sources the sign-off
command's sdc.tcl for its at_mean_arrival reference pins. Every figure that
rests on the memories' typical-only views is an estimate.
