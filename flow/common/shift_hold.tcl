# Hold in shift mode beside the functional mode

# Repair sees both modes at both corners, and the session stays in the functional mode for
# the rest of the stage.
set shift_estimate [expr {[info exists shift_estimate] ? $shift_estimate : "-placement"}]
source $::env(COMMON_DIR)/shift_mode.tcl
estimate_parasitics $shift_estimate

utl::info FLW 990 "hold before, [join [lmap scene $shift_scenes {format {%s %.1f ps} $scene [worst_slack -min -scene $scene]}] {, }]"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
utl::info FLW 991 "hold after, [join [lmap scene $shift_scenes {format {%s %.1f ps} $scene [worst_slack -min -scene $scene]}] {, }]"
utl::info FLW 992 "setup after, [join [lmap scene $shift_scenes {format {%s %.1f ps} $scene [worst_slack -max -scene $scene]}] {, }]"
