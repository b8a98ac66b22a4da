# Global routing estimate on the placed design, kept out of the flow's database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report_dir $::env(LEVEL_BUILD)/reports
file mkdir $report_dir
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $report_dir/congestion.rpt
