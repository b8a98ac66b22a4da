# Functional ECO: timing on the routed wires, a last repair round, fill and figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_route.odb 6_0_release.sdc
source $::env(REPO_DIR)/flow/gbx_top_eco/common.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SHIFT_SDC) $::env(ECO_SHIFT_SDC)
source $::env(COMMON_DIR)/shift_mode.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc read_routed {scenes name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

read_routed $shift_scenes functional_eco_routed
report_slacks $shift_scenes "routed"

# Slew, load and hold on the routed wires of the nets that the ECO changed
# A few release nets sit just over the slew limit on the router's extraction, which gives
# more capacitance than sign-off's. A repair of one of them (read_addr[59]) came out at
# 0.36 ns against 0.32 at sign-off, so the release's nets are kept out of this round.
set handle [open $::env(ECO_REROUTED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle
set before [cell_snapshot $block]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set locked [lock_placed $block {}]
set held [hold_untouched $block $changed]
set hold_options [expr {[info exists ::env(ECO_HOLD_REPAIR_ARGS)] ? $::env(ECO_HOLD_REPAIR_ARGS) : ""}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options -max_buffer_percent 1
release_held $held
unlock_changed $block $locked $before
detailed_placement
restore_statuses $block $statuses
set touched [changed_nets $block $before]
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1112 "[dict size $touched] nets rerouted after the repair on the routed wires"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/functional_eco_route_drc.rpt
if {[dict size $touched] > 0} {
  set drc_report $::env(REPORTS_DIR)/functional_eco_route2_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  read_routed $shift_scenes functional_eco_routed
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Figures against the release
set release [dict create]
set handle [open $::env(ECO_RELEASE_CELLS)]
while {[gets $handle line] >= 0} {
  dict set release [lindex $line 0] [lrange $line 1 3]
}
close $handle
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $release $name]} {
    incr added
    continue
  }
  lassign [dict get $release $name] old_master x y
  if {$old_master ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $release {
  if {![string match FILL* [lindex $entry 0]] && ![string match DECAP* [lindex $entry 0]] && [$block findInst $name] == "NULL"} {
    incr removed
  }
}
set nets [dict merge $changed $touched]
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

utl::info FLW 1113 "cells added $added, removed $removed, resized $resized, moved $moved"
utl::info FLW 1114 "nets rerouted [dict size $nets]"
utl::info FLW 1115 "router violations $violations"
report_slacks $shift_scenes "after the functional ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
