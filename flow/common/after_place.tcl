# Placement report and checks

source $::env(COMMON_DIR)/report_place.tcl
source $::env(COMMON_DIR)/check_place.tcl
