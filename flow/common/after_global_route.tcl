# Global route report

set ::env(STAGE_REPORT) global_route
source $::env(COMMON_DIR)/report_stage.tcl
