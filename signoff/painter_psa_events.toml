include = "signoff/painter_psa.limits.toml"
name = "painter_psa-events"
design = "build/events/design.json"

# Release 1.1 adds the EVENTS register by a functional ECO on the release 1.0
# database. files.synth is the patched RTL synthesized with the released
# configuration, so that equiv proves the ECO's netlist against the new RTL.
[files]
synth = "build/events/flow/results/asap7/painter_psa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/painter_psa/events/6_final.odb"
gds = "build/flow/results/asap7/painter_psa/events/6_final.gds"

# Ports, pins, their order, the outline and every start cell's place are
# kept. The netlist, logic and clock tree change by the register and its
# flops. Fillers give up the sites that the new cells take; the frozen check
# does not count fillers as changes (run 10e: an except list naming them
# matched no change), so none are listed.
[frozen]
start = "build/flow/results/asap7/painter_psa/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a post-route functional ECO of release 1.0: new cells are placed in free sites, start cells stay where they are"

# The change's own targets. The patch is 251 cells (36 registers and their
# cones); branch, clock, scan-delay and repair buffers come on top, most of
# them hold buffers for the counters, whose gated clock runs late. No start
# cell moves. Routed again are the nets whose pins change (about 350) and the
# untouched nets whose M1 or M2 wires cross a site that a new cell takes
# (about 1,350 in run 10b, where leaving those wires had made thousands of
# shorts): at most 2,500 of the block's 40,000 nets.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# The released runs that the main bench leaves out for the events runs
[[extra_bench]]
top = "painter_psa_tb"
files = ["build/events/project/tb/painter_psa_tb.sv"]
defines = { CASE_DIR = '"build/events/project/tests/cases"' }
timescale = "1ns/1ps"
plusargs = ["+test=tie7", "+test=tie63", "+test=slip", "+test=gaps"]

# Port budgets that the specification leaves to the implementation: the scan
# ports in func mode, and every port in shift mode, where the SDC keeps the
# functional budgets on the 10 ns clocks. scan_in[0] and scan_out[0] serve
# the cfg_clk chain.
[[timing.port]]
name = "scan_in[0]"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[0]"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "sym_in_*"
modes = ["shift"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "sym_out_*"
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_level", "u_regs.core_ack"]
reason = "four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_accum.g_candidate[0].u_candidate.rst"]
to = ["u_reg_if.u_in_reset_sync.meta_q"]
reason = "core-in-reset flag (the core's registered reset, which synthesis merges into one flop) into a two-flop synchronizer of cfg_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta_q"]
reason = "asynchronous reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.meta_q"]
reason = "asynchronous reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_reg_if.reg_rdata"]
reason = "read data held by the core from its acknowledge until the request falls; cfg_clk captures it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_address", "u_reg_if.hold_write", "u_reg_if.hold_write_data"]
reason = "request fields held by cfg_clk from the request's rise until the acknowledge falls; core_clk uses them only after the synchronized request"
