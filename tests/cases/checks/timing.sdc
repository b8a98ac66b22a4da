# Clocks of the small timing case (ps)
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk_0 -period 2560 [get_ports rx_clk_0]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk_0]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock core_clk 100 [get_ports data_in]
set_output_delay -clock core_clk 0 [get_ports data_out]
