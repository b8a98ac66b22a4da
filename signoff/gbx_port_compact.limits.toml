# Port partition, compact derivative: the partition's limits in a smaller outline
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.075]

[routing]
top_layer = "M5"

# Outline of the compact derivative, 12.7% under the partition's 3,381 um2
[[goal]]
figure = "die_area_um2"
max = 2950
