kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power estimates for static IR drop
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x34 = 1.0
fakeram7_64x28 = 0.4

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.12]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# PORT BUDGETS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_data_blocks_per_cycle"
min = 1.5625

[[goal]]
figure = "bench_latency_cycles"
min = 11
max = 11

# Outline: no larger than release 1.0's; 52% starting utilization in a core twice as tall as wide
[[goal]]
figure = "die_area_um2"
max = 30100

[[goal]]
figure = "core_aspect"
value = "core_height_um / core_width_um"
min = 1.98
max = 2.02
