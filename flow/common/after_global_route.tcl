# Global route report and the scan enable tree again

# Timing repair at global route resizes and rebuffers the scan enable branches under the
# case analysis that hides them, and left 79 enable pins over the slew limit at SS at the
# top. Where a level asks for it (SCAN_ENABLE_REPAIR_AFTER_GRT), the tree is repaired once
# more on the routed estimate, with the hold lifted as after the tree.
if {[info exists ::env(SCAN_ENABLE_REPAIR_AFTER_GRT)] && $::env(SCAN_ENABLE_REPAIR_AFTER_GRT)} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Shift-mode hold again on the routed estimate, where a level names its shift constraints
if {[info exists ::env(SHIFT_SDC)]} {
  global_route -start_incremental
  set shift_estimate -global_routing
  source $::env(COMMON_DIR)/shift_hold.tcl
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set ::env(STAGE_REPORT) global_route
source $::env(COMMON_DIR)/report_stage.tcl
