# Shift mode beside the functional mode

# The shift constraints time the paths between a partition's two clock pins with the top's
# budget for the gap between their test clock arrivals, while the functional constraints
# leave those crossings without a hold check. Both modes are set up at both corners, and
# commands go back to the functional mode.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
set shift_scenes {slow fast shift_slow shift_fast}
