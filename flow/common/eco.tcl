# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Both modes at both corners where the level names its shift constraints, since shift-mode
# hold is repaired here alone at the top: the test clock drives the APB and core trees
# alike, so crossings that the functional constraints leave without a hold check are timed
# in that mode.
set ::clock_tree_built 1
if {[info exists ::env(ECO_SHIFT_SDC)]} {
  set ::env(SHIFT_SDC) $::env(ECO_SHIFT_SDC)
  source $::env(COMMON_DIR)/shift_mode.tcl
} else {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set shift_scenes {slow fast}
}
set_dont_use $::env(DONT_USE_CELLS)

# Output hold in shift against the whole design's registers
# The shift constraints hold every output to the test clock's arrival at the register nearest
# the mean. Here the top sees its partitions as views, and that register is one of its own;
# linked with the partitions, whose registers sit deeper in the tree, it is one of theirs, and
# it shares less of the tree with the output registers. On the routed layout of the frozen
# outline that put the hold requirement of out1_data[127] 32 ps later at FF in flat timing
# than here (24 ps of arrival and 8 ps of common path), and that of the APB outputs 24 ps
# later. Where a level names a margin (ECO_SHIFT_OUTPUT_HOLD, ps), the shift scenes hold the
# outputs that much longer here, on top of the repair's own margin, against the register
# that the constraints chose (picked again before the extraction is read, as they picked
# it). Sign-off's constraints stay as they are.
if {[info exists ::env(ECO_SHIFT_OUTPUT_HOLD)] && [info exists ::env(ECO_SHIFT_SDC)]} {
  set_mode shift
  set reference [at_mean_arrival [get_property [lindex [all_clocks] 0] name]]
  set_output_delay {*}$reference -min [expr {-$::env(ECO_SHIFT_OUTPUT_HOLD)}] [all_outputs]
  utl::info FLW 994 [format "shift: outputs held %s ps past the test clock at %s" \
    $::env(ECO_SHIFT_OUTPUT_HOLD) [get_full_name [lindex $reference end]]]
  set_mode func
}

# Sign-off's own parasitics, one file a corner
foreach scene $shift_scenes {
  set file [expr {[string match *slow $scene] ? "SS" : "FF"}]
  read_spef -corner $scene $::env(ECO_SPEF_DIR)/$file.spef
}

# Test clock gap at each partition
# The tree step joins each rx mux's test input to the core tree on placement estimates,
# which put the gap up to 40 ps off the extracted one. On sign-off's extraction the gap is
# measured again at both corners, and where it is over 30 ps either way the mux's test input
# moves one buffer up or down the branch, if the buffer's own delay brings the gap closer
# to zero at both corners. A tap is always the output of a tree buffer, never the clock
# mux's own output. The moved tap's wires are routed again below.
proc shift_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(shift_probe \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 982 "no test clock at $pin in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc worst_of {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

# Delay of a tree buffer at each corner
proc stage_delays {buffer} {
  set name [$buffer getName]
  lmap scene {slow fast} {expr {[shift_arrival $name/Y $scene] - [shift_arrival $name/A $scene]}}
}

set tap_nets {}
if {[info exists ::env(TEST_CLOCK_PORT)]} {
  set block [ord::get_db_block]
  set test_port [get_ports $::env(TEST_CLOCK_PORT)]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis $test_port
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name shift_probe -period 10000 $test_port
  set_propagated_clock [get_clocks shift_probe]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm rx_clk] == "NULL" || [$inst findITerm core_clk] == "NULL"} {
      continue
    }
    set name [$inst getName]
    set gaps [lmap scene {slow fast} {expr {[shift_arrival $name/rx_clk $scene] - [shift_arrival $name/core_clk $scene]}}]
    utl::info FLW 981 [format "%s: rx pin %+.1f ps (slow) and %+.1f ps (fast) from the core pin in shift" $name {*}$gaps]

    set mux [driver_of [[$inst findITerm rx_clk] getNet]]
    set test_pin [$mux findITerm A2]
    set tap [$test_pin getNet]
    set move ""
    if {[worst_of $gaps] > 30.0} {
      # The branch from the partition's core pin up to the tap
      set branch {}
      set net [[$inst findITerm core_clk] getNet]
      while {$net != "NULL" && $net != $tap} {
        lappend branch $net
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          set net "NULL"
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      set choices {}
      set driver [driver_of $tap]
      set upper [expr {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] ? [driver_of [[$driver findITerm A] getNet]] : ""}]
      if {[lindex $gaps 0] > 0 && $upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
        set shifted [lmap gap $gaps delay [stage_delays $driver] {expr {$gap - $delay}}]
        lappend choices [list [[$driver findITerm A] getNet] $shifted]
      }
      if {[lindex $gaps 0] < 0 && $net == $tap && [llength $branch] > 0} {
        set child [lindex $branch end]
        set shifted [lmap gap $gaps delay [stage_delays [driver_of $child]] {expr {$gap + $delay}}]
        lappend choices [list $child $shifted]
      }
      foreach choice $choices {
        lassign $choice target shifted
        if {[worst_of $shifted] < [worst_of $gaps] - 5.0} {
          set move $choice
        }
      }
    }
    if {$move ne ""} {
      lassign $move target shifted
      $mux setDoNotTouch 0
      $test_pin disconnect
      $test_pin connect $target
      $mux setDoNotTouch 1
      lappend tap_nets $tap $target
      utl::info FLW 984 [format "%s: test clock tap moved from %s to %s, gap about %+.1f ps (slow) and %+.1f ps (fast)" \
        $name [$tap getName] [$target getName] {*}$shifted]
    } elseif {[worst_of $gaps] > 40.0} {
      utl::warn FLW 983 "$name: the test clock gap is over the partition's budget of 40 ps"
    }
  }
  delete_clock [get_clocks shift_probe]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

set ::env(STAGE_REPORT) eco_before
source $::env(COMMON_DIR)/report_stage.tcl

# A round of edits: cells are noted before it, every placed cell is locked so that only what
# the repair adds or resizes may move, and afterwards the wires of every net whose pins were
# added, resized or moved are taken up and routed again.
set block [ord::get_db_block]
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc unroute_changed {block before} {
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
  return $touched
}

proc report_repair {scenes} {
  foreach scene $scenes {
    utl::info FLW 985 [format "after the ECO's repair, %s: setup %.1f ps, hold %.1f ps" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Hold buffers on paths that miss setup
# The tree step pads hold on placement estimates. On sign-off's extraction a few of those
# buffers can sit on a path that misses setup while the hold through them is far over: one
# path of the 1.2 GHz top carried eight, 23 ps short of setup and 85 ps over hold at FF. Such
# a buffer is taken out where every hold path through it, in every mode and corner, keeps
# the margin and 5 ps more once the buffer's own delay is gone. The nets that it joined are
# routed again below.
proc hold_slack_without {name scenes} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay min -scenes $scenes -through [get_pins $name/A] \
    -group_path_count 4 -endpoint_path_count 1] {
    set in ""
    set out ""
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} {
        set in [get_property $point arrival]
      } elseif {$pin eq "$name/Y"} {
        set out [get_property $point arrival]
      }
    }
    if {$in eq "" || $out eq ""} {
      return -1e9
    }
    set worst [expr {min($worst, [get_property $end slack] - ($out - $in))}]
  }
  return $worst
}

# Reset drive into the partitions
# A partition's view checks its reset pins against its own clock pin, with its clock tree's
# latency counted into the check, while the reset's bound is taken without clock latency.
# The top's repair therefore sees ample slack on the way from a reset input to a partition,
# and on release 1.5's 1.0 GHz top flat timing put the core reset 31 ps late at u_port3's
# reset pipeline: two small buffers with 125 ps edges on the top's wire, and the slow edge
# at the partition's own input buffer. Where a level names such inputs (ECO_RESET_PORTS),
# every buffer between the input and a partition's pin that is smaller than
# ECO_RESET_BUFFER takes that cell; inverter pairs that the repair put in stay. The wires
# of the resized buffers are routed again below.
proc reset_buffers {port} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $port} {
        continue
      }
      set net [$iterm getNet]
      for {set hop 0} {$hop < 20 && $net != "NULL"} {incr hop} {
        if {[$net getBTerms] ne ""} {
          break
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          utl::error FLW 1321 "[$inst getName]/$port is reached from $port through a cell other than a buffer or inverter"
        }
        if {$driver ni $found} {
          lappend found $driver
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $found
}

# Round 1: timing on sign-off's extraction
set before [cell_snapshot $block]
if {[info exists ::env(ECO_RESET_PORTS)]} {
  set strong [[ord::get_db] findMaster $::env(ECO_RESET_BUFFER)]
  foreach port $::env(ECO_RESET_PORTS) {
    set resized 0
    set buffers [reset_buffers $port]
    foreach inst $buffers {
      if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]
          || [[$inst getMaster] getWidth] >= [$strong getWidth]} {
        continue
      }
      $inst swapMaster $strong
      incr resized
    }
    utl::info FLW 1322 "$port: $resized of [llength $buffers] buffers and inverters to the partitions take $::env(ECO_RESET_BUFFER)"
  }
}
remove_fillers
global_route -start_incremental
set removed_nets {}
if {[env_var_equals ECO_HOLD_BUFFER_REMOVAL 1]} {
  set setup_scenes [lsearch -all -inline -glob $shift_scenes *slow]
  set candidates {}
  foreach end [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $::env(SETUP_SLACK_MARGIN)] {
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/A$} $pin -> name] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }
  set floor [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst == "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set slack [hold_slack_without $name $shift_scenes]
    if {$slack < $floor} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend removed_nets [$net getName]
      }
    }
    remove_buffers [list $inst]
    incr removed
    utl::info FLW 1316 [format "%s taken off a path that misses setup, hold then %.1f ps" $name $slack]
  }
  utl::info FLW 1317 "$removed of [llength $candidates] hold buffers on such paths taken out"
}

set locked [lock_placed $block]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 5
# Left to keep more in hand at ends that already meet the margin, the repair put 1,112
# buffers into the full rows on the frozen outline for 59 ends under it, and 87 when it
# padded only those. Where the layout tool can be told to pad only the ends under the
# margin, tools/ gives that option in ECO_HOLD_REPAIR_ARGS.
set hold_options [expr {[info exists ::env(ECO_HOLD_REPAIR_ARGS)] ? $::env(ECO_HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options -max_buffer_percent 5
# The repair legalizes each new buffer at once, and where the rows near its net are full it
# puts the buffer wherever a site is free. The top's rows are full beside the port strip and
# the partitions, and on the frozen outline hold buffers landed in the SRAM channels, 40 to
# 120 um from the cells that they join. Slew and load are repaired on the new wires'
# estimates here, and again on the routed wires in round 2.
repair_design -slew_margin 10 -cap_margin 10
unlock $locked
detailed_placement
report_repair $shift_scenes
set touched [unroute_changed $block $before]
foreach net $tap_nets {
  dict set touched [$net getName] $net
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
  }
}
utl::info FLW 980 "[dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Closing the route
# On release 1.5's 1.0 GHz top the ECO's routing left five violations beside the APB pins at
# the south edge, and a further call of the router goes on from its wires. Before each call
# here the wires of the signal nets in the violations left are taken up.
proc violation_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set in [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $in]] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    close $in
  }
  return $nets
}

proc close_route {block report} {
  set stem [file rootname $report]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set nets {}
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      return
    }
    foreach net $nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 1320 "routing again with the wires of [llength $nets] nets in violations taken up"
    set report ${stem}_close${attempt}.rpt
    detailed_route -output_drc $report -verbose 1
  }
}

close_route $block $::env(REPORTS_DIR)/eco_route_drc.rpt

# Round 2: slew and load on the routed wires
# The estimates of round 1 kept the far buffers' wires under the slew limit, while sign-off's
# extraction put two load pins at 0.33 and 0.40 ns against 0.32 at SS. The routed layout is
# extracted here with the router's rules, which give about 12% more capacitance than
# sign-off's, and every driver over the limits less 10% is mended, or less
# ECO_ROUTED_SLEW_MARGIN percent where a level sets it. Each routing can move wires that were
# checked before it: on release 1.5's 1.2 GHz top the last one took a scan net from 68 to 87 um
# round other wires, and sign-off put its pins at 0.333 ns. So the check is made again after
# each routing, up to three times.
set routed_margin [expr {[info exists ::env(ECO_ROUTED_SLEW_MARGIN)] ? $::env(ECO_ROUTED_SLEW_MARGIN) : 10}]
set routed_spef $::env(ECO_RESULTS)/eco_routed.spef
for {set pass 1} {$pass <= 3} {incr pass} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $routed_spef
  foreach scene $shift_scenes {
    read_spef -corner $scene $routed_spef
  }
  set before [cell_snapshot $block]
  global_route -start_incremental
  set locked [lock_placed $block]
  repair_design -slew_margin $routed_margin -cap_margin 10
  unlock $locked
  detailed_placement
  report_repair $shift_scenes
  set touched [unroute_changed $block $before]
  utl::info FLW 996 "[dict size $touched] nets rerouted after the slew repair on the routed wires"
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    break
  }
  set report $::env(REPORTS_DIR)/eco_route2_pass${pass}_drc.rpt
  detailed_route -output_drc $report -verbose 1
  close_route $block $report
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The flow's final report and stream read the database from the ECO's own variant
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
