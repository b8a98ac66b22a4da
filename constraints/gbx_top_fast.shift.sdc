# gbx_top at the 1.2 GHz grade, scan shift (ps, fF)
# Shift runs at 10 ns in both grades, so these constraints are the 1.0 GHz grade's

# Test clock
# One clock at the test port reaches every domain through the clock muxes at the roots.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
# Late side of the SRAM derate, for the same reason
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Test mode selects test_clk at every clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Scan enable high selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Resets are held off while the chains shift. Test mode passes them straight to the reset
# synchronizers' clears, so a pulse would clear chain contents, and they have no timing here.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n rx_rst_n_*}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# Every port at 40% of the test period
# The functional clock ports only feed the muxes, which test_mode turns away from them.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -max 4000 $inputs
set_input_delay {*}$test_outside -min 0 $inputs
set_output_delay {*}$test_outside -max 4000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]

