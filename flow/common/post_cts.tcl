# Repair on the built tree

# SRAM clock pins beside the register tree
# Each SRAM gets a buffer of its own, driven from the same branch as the nearest leaf
# buffer of its clock, so that it is clocked with the registers around it. Hung on the leaf
# itself, its pin and wire slowed that leaf's edges past the clock slew limit. Only leaves
# that reach the SRAM's own clock net through buffers alone serve, since a branch behind a
# clock gate would gate the SRAM too.
proc ungated {inst root_name} {
  set net [[$inst findITerm A] getNet]
  for {set hop 0} {$hop < 40 && $net != "NULL"} {incr hop} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return 0
}

if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins] > 0} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[dict exists $leaves [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set leaves [$inst getName] [list $inst $clocks {*}[$inst getLocation]]
  }

  foreach {iterm clocks root_name} $::sram_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf inst leaf_clocks x y
      if {$leaf_clocks ne $clocks || ![ungated $inst $root_name]} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 971 "no leaf of [join $clocks] near [[$iterm getInst] getName]"
    }
    set sram [[$iterm getInst] getName]
    set branch [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] ${sram}_clock_buffer]
    set net [odb::dbNet_create $block ${sram}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 972 [format "%s/clk by its own buffer beside %s, %.1f um away" $sram [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  global_connect
  detailed_placement
}

# Wide leaves
# Flops that placement spread along the gaps between the partitions share leaves whose wires
# run up to 60 um, and one such leaf of a BUFx8 reached 69 ps of clock slew at TT against 60.
# A leaf whose sinks span more than CLOCK_LEAF_SPAN (40 um at the top) gets the strongest
# clock buffer.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set widened 0
foreach net [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] < 2 || ![string match BUFx* [[$driver getMaster] getName]]} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > $::env(CLOCK_LEAF_SPAN) && [[$driver getMaster] getName] ne [$strong getName]} {
    $driver swapMaster $strong
    incr widened
  }
}
utl::info FLW 977 "$widened clock buffers on wide leaves widened to [$strong getName]"

# Constraints again, with the port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Equal trees
# In shift mode one test clock drives every tree, so a tree that ends early turns its port
# and crossing paths into hold misses. Each earlier tree gets buffers at its root, behind
# the clock mux where there is one, until its registers' mean arrival at the slow corner
# is within 15 ps of the latest.
set block [ord::get_db_block]

proc tree_root {port} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set net $start
  while {$net != "NULL"} {
    set loads [lsort -unique [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]]
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$output getNet]
    }
    set net [$output getNet]
  }
  return $start
}

proc pad_root {label root measure target} {
  set added 0
  set value [uplevel #0 $measure]
  while {$value < $target - 15 && $added < 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$root getName] -buffer_name ${label}_delay \
      -net_name ${label}_delay
    estimate_parasitics -placement
    set value [uplevel #0 $measure]
    incr added
  }
  utl::info FLW 973 [format "%s: %d root buffers, %.1f ps against %.1f" $label $added $value $target]
}

# The clock muxes are held from the floorplan on, and let go here only for the buffers around them
set clock_muxes [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] && [string match u_*clk_mux*.* [$inst getName]] ? $inst : [continue]}}]
foreach inst $clock_muxes {
  $inst setDoNotTouch 0
}

set means {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    continue
  }
  set mean [mean_clock_arrival [get_name $clock] slow]
  if {$mean > 0} {
    dict set means [get_name $clock] [list [get_full_name [lindex $sources 0]] $mean]
  }
}
set latest [tcl::mathfunc::max 0 {*}[lmap {clock entry} $means {lindex $entry 1}]]
dict for {clock entry} $means {
  pad_root $clock [tree_root [lindex $entry 0]] [list mean_clock_arrival $clock slow] $latest
}

# A partition balances its rx and core trees inside, but at the top its rx pin must stay
# early, since the PCS inputs are timed from the rx clock's source. In shift mode the test
# clock reaches both pins, so the test clock's way into each rx clock mux gets the delay
# instead, which functional timing never sees. The arrivals are taken from the test clock
# itself, as in shift mode, because its wire to the rx muxes in the port strip is long.
# Taken from the functional clocks, the gap had put 130 ps of buffers where the wire already
# made the rx pin late, and flat timing in shift missed hold inside the partitions by 96 ps.
proc shift_gap {name} {
  expr {[get_property [get_pins $name/core_clk] arrival_max_rise] - [get_property [get_pins $name/rx_clk] arrival_max_rise]}
}

if {[info exists ::env(TEST_CLOCK_PORT)]} {
  set test_port [get_ports $::env(TEST_CLOCK_PORT)]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis $test_port
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name shift_probe -period 10000 $test_port
  set_propagated_clock [get_clocks shift_probe]
  estimate_parasitics -placement

  set test_net [[$block findBTerm $::env(TEST_CLOCK_PORT)] getNet]
  set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [$inst findITerm rx_clk] != "NULL" && [$inst findITerm core_clk] != "NULL" ? [$inst getName] : [continue]}
  }]

  # Where the test clock's wire makes the rx pins late, the test clock into the core and APB
  # muxes is delayed instead, so that the core side of every partition moves with it. Each
  # mux's test pin is found once on the port net, and later buffers go in front of that pin.
  set own_pins {}
  foreach inst $clock_muxes {
    if {[string match u_rx_clk_mux* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] == $test_net} {
        lappend own_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap name $partitions {shift_gap $name}]]
  set own_count 0
  while {$earliest < -17.5 && $own_count < 8 && [llength $own_pins] > 0} {
    foreach pin $own_pins {
      set mux_name [string map {. _} [lindex [split $pin /] 0]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name ${mux_name}_test_delay -net_name ${mux_name}_test_delay
    }
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap name $partitions {shift_gap $name}]]
    incr own_count
  }
  utl::info FLW 976 [format "%d buffers on the test clock into the core and APB muxes, rx pins then at most %.1f ps late" \
    $own_count [expr {-$earliest}]]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm rx_clk] == "NULL" || [$inst findITerm core_clk] == "NULL"} {
      continue
    }
    set name [$inst getName]
    set rx_net [[$inst findITerm rx_clk] getNet]
    set mux ""
    foreach iterm [$rx_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    set test_pins [lmap iterm [$mux getITerms] {
      expr {[$iterm getNet] == $test_net ? "[$mux getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength $test_pins] == 0} {
      continue
    }
    set before [shift_gap $name]
    set gap $before
    set count 0
    while {$gap > 17.5 && $count < 12} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $test_pins] \
        -buffer_name ${name}_test_delay -net_name ${name}_test_delay
      estimate_parasitics -placement
      set gap [shift_gap $name]
      incr count
    }
    utl::info FLW 974 [format "%s: %d buffers on the test clock into %s, core pin %.1f ps after the rx pin, then %.1f" \
      $name $count [$mux getName] $before $gap]
  }

  delete_clock [get_clocks shift_probe]
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}
foreach inst $clock_muxes {
  $inst setDoNotTouch 1
}

# Port buffers
# Repair takes some port buffers out, and the scan ports are joined after the ports were
# buffered, so a port can end up wired straight to logic. Each gets a buffer that later
# repair keeps. Clock ports, and the test clock, which is a plain input in this mode but
# feeds every clock mux, get a strong one.
proc port_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}

proc feeds_clock {net} {
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[port_buffered $net] && [$net getSigType] eq "CLOCK"} {
    continue
  }
  if {![port_buffered $net]} {
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set strong [expr {[$net getSigType] eq "CLOCK" || [feeds_clock $net]}]
      set cell [expr {$strong ? "BUFx12f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name port_buffer -net_name port_net
    }
  }
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set_dont_touch [get_cells [[$iterm getInst] getName]]
}

# Scan enable tree
# Design repair leaves nets under case analysis alone, and scan_en is held in both modes, so
# the repair runs once with the hold lifted to keep its branches within the slew limit.
# Routing adds to these long nets after the last repair that would see them, so they keep
# a fifth of the limits in hand.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold repair stops at a fifth of the design in buffers by default. Scan links across gated
# branches and the SRAM inputs need more than that at the top.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

set ::env(STAGE_REPORT) cts
source $::env(COMMON_DIR)/report_stage.tcl
