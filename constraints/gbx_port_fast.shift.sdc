# gbx_port at the 1.2 GHz grade, scan shift (ps, fF)
# Shift runs at 10 ns in both grades, so these constraints are the 1.0 GHz grade's

# Test clock
# The top's clock muxes put test_clk on both clock ports, but along different branches, so
# each port gets a clock of its own with the same edges. The top holds the gap between the
# two arrivals to 40 ps either way at every corner, and the paths between the two clocks
# carry that gap as extra uncertainty.
create_clock -name test_clk -period 10000 [get_ports core_clk]
create_clock -name test_clk_rx -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set test_pin_gap 40
set_clock_uncertainty -setup [expr {75 + $test_pin_gap}] -from [get_clocks test_clk] -to [get_clocks test_clk_rx]
set_clock_uncertainty -setup [expr {75 + $test_pin_gap}] -from [get_clocks test_clk_rx] -to [get_clocks test_clk]
set_clock_uncertainty -hold [expr {10 + $test_pin_gap}] -from [get_clocks test_clk] -to [get_clocks test_clk_rx]
set_clock_uncertainty -hold [expr {10 + $test_pin_gap}] -from [get_clocks test_clk_rx] -to [get_clocks test_clk]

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
set test_rx_outside [at_mean_arrival test_clk_rx]

# Every port at 40% of the test period
# Ports on the rx side count from the rx pin's clock, so that the gap stays off their paths.
set rx_inputs [get_ports {pcs_data[*] pcs_valid scan_in[0] scan_in[1] scan_in[2]}]
set rx_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set rx_names [lmap port [concat $rx_inputs $rx_outputs] {get_full_name $port}]
set core_inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in $rx_names ? [continue] : $port}}]
set core_outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $rx_names ? [continue] : $port}}]
set_input_delay {*}$test_rx_outside -max 4000 $rx_inputs
set_input_delay {*}$test_rx_outside -min 0 $rx_inputs
set_output_delay {*}$test_rx_outside -max 4000 $rx_outputs
set_output_delay {*}$test_rx_outside -min 0 $rx_outputs
set_input_delay {*}$test_outside -max 4000 $core_inputs
set_input_delay {*}$test_outside -min 0 $core_inputs
set_output_delay {*}$test_outside -max 4000 $core_outputs
set_output_delay {*}$test_outside -min 0 $core_outputs
