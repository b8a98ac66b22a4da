# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's own parasitics, one file a corner
foreach {corner file} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file.spef
}

set ::env(STAGE_REPORT) eco_before
source $::env(COMMON_DIR)/report_stage.tcl

# Cells before the edit
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Only cells that the repair adds or resizes may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5

# Hold in shift mode, which the flow never repairs: the test clock drives the APB and core
# trees alike, so crossings that the functional constraints leave without a hold check are
# timed there. The shift constraints go on top of the functional ones, which then come back.
if {[info exists ::env(ECO_SHIFT_SDC)]} {
  unset_case_analysis [get_ports {test_mode test_clk scan_en}]
  read_sdc $::env(ECO_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "[dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The flow's final report and stream read the database from the ECO's own variant
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
