kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
min = 128
max = 136

[[goal]]
figure = "macro_power_mw"
min = 27.0

# die outline fixed at RTL freeze (229.5 x 57.24 um, 52% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 13136.0
max = 13137.2
