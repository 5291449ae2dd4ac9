# Compact derivative: the header queue in a thirteenth macro. Clocks, port
# delays, the register port, scan shift and the cycle budgets are those of
# the 150 MHz base; about 93,000 cells at synthesis.
kind = "block"
kit = "ihp-sg13g2"
cells = 186000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_detection"
max = 32.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 93

# Outline fixed at the derivative's RTL freeze: standard cells with scan
# flops and the thirteen macros at 62% of the core, die 2513.28 x 1391.04 um
# (1.807:1).
[[goal]]
figure = "die_area_um2"
max = 3496100
