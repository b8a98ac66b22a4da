# gbx_port, scan shift (ps, fF)

# Test clock
# The top's clock muxes put test_clk on both clock ports, so the two roots are one clock.
create_clock -name test_clk -period 10000 [get_ports {rx_clk core_clk}]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test mode bypasses the reset synchronizers and opens the clock gates
set_case_analysis 1 [get_ports test_mode]
# Scan enable high selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Resets are held off while the chains shift. Test mode passes them straight to the reset
# synchronizers' clears, so a pulse would clear chain contents, and they have no timing here.
set_case_analysis 1 [get_ports rx_rst_n]
# The core reset is held off in the same way
set_case_analysis 1 [get_ports core_rst_n]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# Every port at 40% of the test period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -max 4000 $inputs
set_input_delay {*}$test_outside -min 0 $inputs
set_output_delay {*}$test_outside -max 4000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
