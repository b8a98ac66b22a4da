# gbx_port at the 1.2 GHz grade, functional mode (ps, fF)
# As the 1.0 GHz partition's constraints, with core_clk at 833 ps and the boundary split again;
# every other figure is absolute and stays, and shift mode is unchanged
# (constraints/gbx_port.shift.sdc)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name rx_clk -period 2560 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan and the test bypasses stay off in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan enable low selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# PCS inputs
# The top gives the PCS 1150 ps of the rx cycle. Another 150 ps goes to the top's strip
# in front of the partition (port buffer, the wire across the strip and any hold buffer).
set pcs_inputs [get_ports {pcs_data[*] pcs_valid}]
set_input_delay {*}$rx_outside -max 1300 $pcs_inputs
set_input_delay {*}$rx_outside -min 0 $pcs_inputs

# Core side: elastic buffer, status and control
# The boundary keeps 150 ps for skew, clock OCV and uncertainty between the levels, and the
# 683 ps left are split as 250 ps in the partition and 433 ps in the top, so the outside takes
# 583 ps. On release 1.3's layouts the partition's side of a boundary path took at most 143 ps
# to an output pin and 194 ps from an input pin at SS; the top's side of the buffer word is a
# wire and a register once the write window registers it (run 027).
set core_inputs [get_ports {eb_ready stat_req stat_addr[*] port_enable oh_repeat[*]}]
set core_outputs [get_ports {eb_data[*] eb_valid port_locked stat_ack stat_rdata[*]}]
set_input_delay {*}$core_outside -max 583 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 583 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan ports
# Chains 0 to 2 run on rx_clk and chain 3 on core_clk. They carry no data in this mode,
# but the last flop of each chain still drives its scan_out.
set rx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$rx_outside -max 1024 $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set_output_delay {*}$rx_outside -max 1024 $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[3]}]

# Resets
# Both resets assert asynchronously and reach only the reset synchronizers, which release
# them on their own clock. They get the crossing bound and no hold check.
set reset_inputs [get_ports {rx_rst_n core_rst_n}]
set_max_delay -ignore_clock_latency 800 -from $reset_inputs
# The release may land anywhere in a cycle, and the synchronizer's later stages absorb it
set_false_path -hold -from $reset_inputs

# Crossings
# rx_clk and core_clk are unrelated, so a crossing is bounded to 800 ps without clock
# latency, which also keeps the bits of each Gray pointer together, and has no hold check.
# The endpoints are the data pins of the registers that the far clock takes.
proc clocked_inputs {clock cells} {
  set names [lmap cell $cells {get_full_name $cell}]
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_full_name [$pin instance]] in $names} {
      lappend pins $pin
    }
  }
  return $pins
}
set synchronizers [get_cells -hierarchical *sync_reg*]

# rx_clk to core_clk
set core_sync_inputs [clocked_inputs core_clk $synchronizers]
# Write pointer, rx reset state, frame lock and status acknowledge into core synchronizers
set_max_delay -ignore_clock_latency 800 -from [get_clocks rx_clk] -to $core_sync_inputs
# Hold across unrelated clocks means nothing at a synchronizer's first stage
set_false_path -hold -from [get_clocks rx_clk] -to $core_sync_inputs

# Buffer words are read only below the synchronized write pointer and the status data is
# held while the rx acknowledge is high, so both are stable when the core registers take them.
set core_qualified [clocked_inputs core_clk [get_fanin -to [get_ports {eb_data[*] stat_rdata[*]}] -startpoints_only -only_cells]]
set_max_delay -ignore_clock_latency 800 -from [get_clocks rx_clk] -to $core_qualified
# Qualified data has no hold check across unrelated clocks
set_false_path -hold -from [get_clocks rx_clk] -to $core_qualified
# The answer's address and tag are compared with the request's only while the synchronized
# answer is high
set core_compared [clocked_inputs core_clk [get_cells {stat_ack* stat_req_q* stat_stale*}]]
set_max_delay -ignore_clock_latency 800 -from [get_clocks rx_clk] -to $core_compared
set_false_path -hold -from [get_clocks rx_clk] -to $core_compared

# core_clk to rx_clk
set rx_sync_inputs [clocked_inputs rx_clk $synchronizers]
# Read pointer, core reset state, port enable and status request into rx synchronizers
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $rx_sync_inputs
# Hold across unrelated clocks means nothing at a synchronizer's first stage
set_false_path -hold -from [get_clocks core_clk] -to $rx_sync_inputs

# The rx side takes the status address and tag once the synchronized request is high, and
# its copy of R only while the synchronized port enable is low.
set rx_qualified [concat [get_fanout -from [get_ports {stat_addr[*] oh_repeat[*]}] -endpoints_only -only_cells] \
  [get_cells stat_tag_q*]]
set_max_delay -ignore_clock_latency 800 -from $rx_qualified -to [get_clocks rx_clk]
# Qualified data has no hold check across unrelated clocks
set_false_path -hold -from $rx_qualified -to [get_clocks rx_clk]
