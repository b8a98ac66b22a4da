# Port partition at the 1.2 GHz grade: the specification's limits with core_clk at 0.833 ns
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
period_ns = 0.833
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

# Outline at RTL freeze: 112.8 x 30.0 um, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3384
