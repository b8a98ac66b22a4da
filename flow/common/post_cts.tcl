# Repair on the built tree

# SRAM clock pins onto the nearest leaf of the register tree of their clock
if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins] > 0} {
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
    set driver_name [get_full_name $driver]
    if {[dict exists $leaves $driver_name]} {
      continue
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$inst getLocation] x y
    dict set leaves $driver_name [list [get_full_name $net] $clocks $x $y]
  }

  set block [ord::get_db_block]
  foreach {iterm clocks} $::sram_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    foreach {driver leaf} $leaves {
      lassign $leaf net leaf_clocks x y
      if {$leaf_clocks ne $clocks} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 971 "no leaf of [join $clocks] near [[$iterm getInst] getName]"
    }
    $iterm connect [$block findNet $best]
    utl::info FLW 972 [format "%s/clk on %s, %.1f um away" [[$iterm getInst] getName] $best \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# Constraints again, with the port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Equal trees
# In shift mode one test clock drives every tree, so a tree that ends early turns its port
# and crossing paths into hold misses. The root of each earlier tree gets buffers until its
# registers sit within 15 ps of the latest tree's mean arrival at the slow corner.
set block [ord::get_db_block]
set means {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    continue
  }
  set mean [mean_clock_arrival [get_name $clock] slow]
  if {$mean > 0} {
    dict set means [get_name $clock] $mean
  }
}
set latest [tcl::mathfunc::max 0 {*}[dict values $means]]
dict for {clock mean} $means {
  set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set added 0
  while {$mean < $latest - 15 && $added < 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$root getName] -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    incr added
  }
  utl::info FLW 973 [format "%s: %d root buffers, mean arrival %.1f ps against %.1f" $clock $added $mean $latest]
}

# Port buffers
# Repair takes some port buffers out, and the scan ports are joined after the ports were
# buffered, so a port can end up wired straight to logic. Each gets a buffer that later
# repair keeps.
proc port_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {![port_buffered $net]} {
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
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
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

set ::env(STAGE_REPORT) cts
source $::env(COMMON_DIR)/report_stage.tcl
