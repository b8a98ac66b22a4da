# Gearbox top level, compact derivative: release 1.2's limits in a smaller outline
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
period_ns = 1.0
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

[[goal]]
figure = "bench_blocks_per_kcycle"
min = 3125

# Outline of the compact derivative, 8.1% under the top's 28,079 um2
[[goal]]
figure = "die_area_um2"
max = 25800

# Workload power with the SRAMs' typical view, an estimate
[[goal]]
figure = "power_mw"
max = 84
