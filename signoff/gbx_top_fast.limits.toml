# Gearbox top level at the 1.2 GHz grade: the top's limits with core_clk at 0.833 ns and throughput at the line rate
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["pcs*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x34 = 1.5

# Line rate, 3.125 blocks per ns, from the workload run's FIGURE blocks_per_us
[[goal]]
figure = "bench_blocks_per_us"
min = 3125

# Outline at RTL freeze: 219.4 x 128.0 um, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28084
