# Partition pins and scan flops

source $::env(COMMON_DIR)/pins.tcl

set height $::env(PARTITION_HEIGHT)

# PCS side, facing the top's west edge
place_side_pins left M4 [port_names {rx_rst_n pcs_valid pcs_data[*]}] 0.5 [expr {$height - 0.5}]
place_side_pins left M4 [port_names rx_clk] [expr {$height / 2 - 0.3}] [expr {$height / 2 + 0.3}]

# Core side, facing channel W and the write windows
set core_side [port_names {
  scan_in[*] scan_en test_mode core_rst_n port_enable oh_repeat[*]
  stat_req stat_addr[*] stat_ack stat_rdata[*] port_locked
  eb_valid eb_ready eb_data[*] scan_out[*]
}]
place_side_pins right M4 $core_side 0.5 [expr {$height - 0.5}]
place_side_pins right M4 [port_names core_clk] [expr {$height / 2 - 0.3}] [expr {$height / 2 + 0.3}]

source $::env(COMMON_DIR)/scan_swap.tcl
