# Repair on extracted wires after detailed routing (laypnr's repair_routed_timing)

# The routed partition's hold at sign-off fell up to 17 ps short of the flow's estimate at
# global route, on short paths from the scan inputs whose reference register moved once the
# tree was routed. One round of repair on the router's own extraction, with both modes
# loaded, closes them before the fill.
source $::env(COMMON_DIR)/after_detail_route.tcl

if {[info exists ::env(SHIFT_SDC)]} {
  source $::env(COMMON_DIR)/shift_mode.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -rounds 2 -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -skip_layers
foreach scene [expr {[info exists shift_scenes] ? $shift_scenes : {slow fast}}] {
  utl::info FLW 993 [format "after routed repair, %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
