# gbx_top at the 1.2 GHz grade, functional mode (ps, fF)
# As the 1.0 GHz top's constraints, with core_clk at 833 ps; every other figure is absolute and
# stays, and shift mode is unchanged (constraints/gbx_top.shift.sdc)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk_$port -period 2560 [get_ports rx_clk_$port]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -setup 75 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
# Late side of the SRAM derate, for the same reason
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Test clock and bypasses off, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Scan enable low selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]
# The test clock is quiet in functional mode
set_case_analysis 0 [get_ports test_clk]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# PCS inputs, one rx clock each
foreach port {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk_$port]
  set pcs_inputs [get_ports "pcs${port}_data\[*\] pcs${port}_valid"]
  set_input_delay {*}$rx_outside -max 1150 $pcs_inputs
  set_input_delay {*}$rx_outside -min 0 $pcs_inputs
}

# 100G outputs
set outputs [get_ports {out0_* out1_*}]
set_output_delay {*}$core_outside -max 400 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Partition p has chains 4p to 4p+2 on its rx clock and 4p+3 on core_clk. The top's own
# chains are 16 to 23 on core_clk and 24 on apb_clk. They carry no data in this mode, but
# the last flop of each chain still drives its scan_out.
proc scan_delays {outside delay chains} {
  foreach chain $chains {
    set_input_delay {*}$outside -max $delay [get_ports scan_in\[$chain\]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside -max $delay [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
  }
}
foreach port {0 1 2 3} {
  set first [expr {4 * $port}]
  scan_delays [at_mean_arrival rx_clk_$port] 1024 [list $first [expr {$first + 1}] [expr {$first + 2}]]
}
scan_delays $core_outside 400 {3 7 11 15 16 17 18 19 20 21 22 23}
scan_delays $apb_outside 4000 {24}

# Resets
# Every reset asserts asynchronously and reaches only reset synchronizers, at the top or
# inside the partitions, which release it on their own clock.
set reset_inputs [get_ports {core_rst_n apb_rst_n rx_rst_n_*}]
# The partitions' views check their reset pins against their own clocks, which times nothing
# from an input without an arrival, so each reset arrives on the clock that releases it
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
foreach port {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival rx_clk_$port] 0 [get_ports rx_rst_n_$port]
}
set_max_delay -ignore_clock_latency 800 -from $reset_inputs
# The release may land anywhere in a cycle, and the synchronizer's later stages absorb it
set_false_path -hold -from $reset_inputs

# Crossings
# apb_clk and core_clk are unrelated, so a crossing is bounded to 800 ps without clock
# latency and has no hold check. The rx crossings all lie inside the partitions.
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

# apb_clk to core_clk
# The bridge's request enters the register file's synchronizer, and the address, write
# flag and data that it qualifies are held until the acknowledge has come back.
set regfile_inputs [clocked_inputs core_clk [get_cells u_regs.*]]
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_clk] -to $regfile_inputs
# No hold check between unrelated clocks at the register file
set_false_path -hold -from [get_clocks apb_clk] -to $regfile_inputs

# core_clk to apb_clk
# The acknowledge and the core reset state enter the bridge's synchronizers, and the read
# data and error are held while the acknowledge is high.
set bridge_inputs [clocked_inputs apb_clk [get_cells u_apb.*]]
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $bridge_inputs
# No hold check between unrelated clocks at the bridge
set_false_path -hold -from [get_clocks core_clk] -to $bridge_inputs
