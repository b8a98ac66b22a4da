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

# Test clock into the partitions
# The tree step balances each partition's rx and core pins for shift mode on placement
# estimates, which put the core tree about 80 ps early. With the extracted wires, each rx
# mux's test input gets a buffer for every 35 ps that its core pin still arrives after its
# rx pin.
proc driven_from_port {net port hops} {
  for {set hop 0} {$hop < $hops && $net != "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

if {[info exists ::env(TEST_CLOCK_PORT)]} {
  set block [ord::get_db_block]
  set test_port [get_ports $::env(TEST_CLOCK_PORT)]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis $test_port
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name shift_probe -period 10000 $test_port
  set_propagated_clock [get_clocks shift_probe]
  set delays {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm rx_clk] == "NULL" || [$inst findITerm core_clk] == "NULL"} {
      continue
    }
    set name [$inst getName]
    set gap [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] - [get_property [get_pins $name/rx_clk] arrival_max_rise]}]
    foreach iterm [[[$inst findITerm rx_clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    set test_pin ""
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [driven_from_port [$iterm getNet] $::env(TEST_CLOCK_PORT) 20]} {
        set test_pin "[$mux getName]/[[$iterm getMTerm] getName]"
      }
    }
    set count [expr {$gap > 17.5 ? int(round($gap / 35.0)) : 0}]
    utl::info FLW 981 [format "%s: core pin %.1f ps after the rx pin in shift, %d buffers into %s" $name $gap $count $test_pin]
    if {$count > 0 && $test_pin ne ""} {
      dict set delays $test_pin [list $name $count]
    }
  }
  delete_clock [get_clocks shift_probe]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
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

if {[info exists delays]} {
  dict for {pin entry} $delays {
    lassign $entry name count
    set mux [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    $mux setDoNotTouch 0
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name ${name}_test_eco -net_name ${name}_test_eco
    }
    $mux setDoNotTouch 1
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
