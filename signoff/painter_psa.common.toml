# Memories, scan, port budgets and crossings of both speed grades.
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
to = ["u_cfg_rst_sync.meta_q", "u_cfg_rst_core_sync.meta_q"]
reason = "asynchronous reset pin into its two-flop reset synchronizer, and into a two-flop synchronizer of core_clk that holds off the core's service of requests while the register port is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_reg_if.reg_rdata"]
reason = "read data held by the core from its acknowledge until the request falls; cfg_clk captures it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_address", "u_reg_if.hold_write", "u_reg_if.hold_write_data"]
reason = "request fields held by cfg_clk from the request's rise until the acknowledge falls; core_clk uses them only after the synchronized request"
