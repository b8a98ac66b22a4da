# Functional ECO: detailed routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_edit.odb 6_0_release.sdc
set_thread_count $::env(NUM_CORES)

detailed_route -output_drc $::env(REPORTS_DIR)/functional_eco_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/6_2_route.odb
