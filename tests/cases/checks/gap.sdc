# Test clock of the small gap case (ps)
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 1 [get_ports test_mode]
