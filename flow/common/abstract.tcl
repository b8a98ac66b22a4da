# Partition views for the top: LEF and one corner of Liberty

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The views are written from the constraints less their set_driving_cell and set_timing_derate
# lines. The model would carry the port driver's delay in every arc, and the top derates the
# partition's arcs itself.
set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set filtered [file join $::env(RESULTS_DIR) abstract.sdc]
set sdc_out [open $filtered w]
foreach line [split $sdc_text \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_timing_derate}} {
    puts $sdc_out $line
  }
}
close $sdc_out

set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Parasitics of the routed block where they exist
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/${design}_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/${design}.lef
