# Functional ECO: the changed cones brought into the released top, placed and repaired

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(REPO_DIR)/flow/gbx_top_eco/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# Both modes at both corners, with sign-off's parasitics of the release for the nets that keep
# their pins
set ::clock_tree_built 1
set ::env(SHIFT_SDC) $::env(ECO_SHIFT_SDC)
source $::env(COMMON_DIR)/shift_mode.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach scene $shift_scenes {
  set file [expr {[string match *slow $scene] ? "SS" : "FF"}]
  read_spef -corner $scene $::env(ECO_SPEF_DIR)/$file.spef
}

# Release cells, kept for the figures at the end
set release [open $::env(ECO_RELEASE_CELLS) w]
foreach inst [$block getInsts] {
  puts $release [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
close $release
set before [cell_snapshot $block]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Cones of the new netlist
source $::env(ECO_CONES)
set touched [dict create]
set nets [dict create]
set added {}

# New registers are scan flops of the same drive and threshold voltage
foreach entry $eco_registers {
  lassign $entry name master data
  if {[$block findInst $name] != "NULL"} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    utl::error FLW 1101 "$name: no scan twin known for $master"
  }
  # Bus bits are escaped in the database, as the read netlist left them
  set inst [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"] \
    [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
}

# Cone inputs: register and block pins, ports
set count 0
foreach entry $eco_sources {
  lassign $entry cone_net kind name pin
  if {$kind eq "port"} {
    set net [port_net [$block findBTerm $name]]
  } else {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error FLW 1102 "cone input $name is missing from the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "${prefix}source_[incr count]"]
      $iterm connect $net
    }
  }
  dict set nets $cone_net $net
  dict set touched [$net getName] 1
}

# Cone gates and their nets
foreach entry $eco_gates {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach {pin cone_net} $connections {
    if {![dict exists $nets $cone_net]} {
      dict set nets $cone_net [odb::dbNet_create $block $cone_net]
    }
    [$inst findITerm $pin] connect [dict get $nets $cone_net]
  }
}

# Data pins moved to the new cones
set freed {}
foreach entry $eco_registers {
  lassign $entry name master data
  set pin [[$block findInst $name] findITerm D]
  set old [$pin getNet]
  if {$old != "NULL"} {
    $pin disconnect
    lappend freed [$old getName]
  }
  $pin connect [dict get $nets $data]
}
utl::info FLW 1103 "[llength $added] cells added for [llength $eco_registers] registers"

# Dead logic of the released cones
set removed [open $::env(ECO_REMOVED_CELLS) w]
set swept 0
while {[llength $freed] > 0} {
  set name [lindex $freed 0]
  set freed [lrange $freed 1 end]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  if {[net_loads $net] > 0} {
    dict set touched $name 1
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [dead_cell [$driver getInst]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend freed [[$iterm getNet] getName]
      }
    }
    puts $removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
close $removed
utl::info FLW 1104 "$swept cells of the released cones removed"

# First places of the new cells, at the mean of the pins they join
# Most cone inputs sit on both sides of the SRAMs and partitions, so four in ten such means
# fell inside a block, and legalization then took those cells up to 55 um away. A mean inside
# a block is moved to its nearest edge, where fillers can make room.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend points {*}[pin_points $net $inst]
      }
    }
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation {*}[outside_blocks $x $y $blocks $margin]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 1105 "[$inst getName] joins no placed cell"
  }
}

# Fillers leave the rows around the new cells only
set window [expr {round($::env(ECO_FILLER_WINDOW) * [$block getDbUnitsPerMicron])}]
set around [dict create]
foreach inst $added {
  lassign [$inst getLocation] x y
  dict set around [expr {$x / $window}],[expr {$y / $window}] 1
}
set freed_sites 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $window}]
  set row [expr {$y / $window}]
  foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 0 0 1 1 -1 1 0 1 1} {
    if {[dict exists $around [expr {$column + $dx}],[expr {$row + $dy}]]} {
      odb::dbInst_destroy $inst
      incr freed_sites
      break
    }
  }
}
utl::info FLW 1106 "$freed_sites fillers removed around the new cells"

# Legal places with every release cell locked
set locked [lock_placed $block $added]
detailed_placement
check_placement

# Clock, scan enable and scan chain of the new flops, from the release flops beside them
set flops {}
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set neighbours [core_flops $block $flops]
foreach flop $flops {
  set near [nearest $flop $neighbours]
  set clock_net [[$near findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  set enable_net [[$near findITerm SE] getNet]
  [$flop findITerm SE] connect $enable_net
  dict set touched [$clock_net getName] 1
  dict set touched [$enable_net getName] 1
  utl::info FLW 1107 "[$flop getName]: clock [$clock_net getName], scan enable [$enable_net getName] from [$near getName]"
}
stitch_into_chain $block $flops $neighbours touched

# Repair on the new paths
# Only the nets that the ECO changed may be buffered, so that the release's own nets stay as
# they were signed off. On placement estimates 16 release ends missed the hold margin by a
# few ps, and all met it again once routed.
set touched [dict merge $touched [changed_nets $block $before]]
set held [hold_untouched $block $touched]
set hold_options [expr {[info exists ::env(ECO_HOLD_REPAIR_ARGS)] ? $::env(ECO_HOLD_REPAIR_ARGS) : ""}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options -max_buffer_percent 5
release_held $held
unlock_changed $block $locked $before
detailed_placement
restore_statuses $block $statuses
check_placement
report_slacks $shift_scenes "after the functional ECO's repair"

# Wires of every changed net taken up and routed again globally
set touched [dict merge $touched [changed_nets $block $before]]
set rerouted [open $::env(ECO_REROUTED_NETS) w]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $rerouted $name
}
close $rerouted
utl::info FLW 1108 "[dict size $touched] nets to route again"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_1_edit.odb
