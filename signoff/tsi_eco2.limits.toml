# Lebrija-TSI ECO 2 sign-off limits: the limits of tsi, from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
load_ff = 20

[[goal]]
figure = "bench_max_scatter_cycles"
max = 10000

[[goal]]
figure = "bench_max_egress_extra_cycles"
max = 8

# Outline fixed at RTL freeze: core 2,245.44 x 1,496.88 um (1.5:1, 52 %
# starting utilization) inside a die of 2,255.04 x 1,504.44 um
[[goal]]
figure = "die_area_um2"
min = 3392000
max = 3393000
