# Scan chains, bank clock gates and spares after global placement

source $::env(COMMON_DIR)/scan_stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 1201 "no cell $name in the libraries"
  }
  return $master
}

# Bank clock gates
# A gate and its buffer stand in the channel between the bank's two macros, one row below
# their clock pins, which face each other across it.
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $::env(BANK_GATE_PATTERN) [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $gates] != 8} {
  utl::error FLW 1202 "[llength $gates] bank clock gates match $::env(BANK_GATE_PATTERN), not 8"
}
set ::bank_core_net ""
foreach gate $gates {
  regexp {u_bank([0-9]+)_gate} [$gate getName] -> bank
  set gated [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 2} {
    utl::error FLW 1203 "[$gate getName] drives [llength $pins] macro clock pins, not 2"
  }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set y [expr {int(([lindex $ys 0] + [lindex $ys 1]) / 2) - $row_height}]

  set buffer [odb::dbInst_create $block [master_of $::env(BANK_GATE_BUFFER)] bank${bank}_clock_buffer]
  set net [odb::dbNet_create $block bank${bank}_clock]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net

  set gate_width [[$gate getMaster] getWidth]
  $gate setLocation [expr {$x - $gate_width}] $y
  $gate setPlacementStatus PLACED
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  if {$::bank_core_net eq ""} {
    set ::bank_core_net [[$gate findITerm CLK] getNet]
  }
  utl::info FLW 1204 [format "bank %s: gate and %s at (%.2f, %.2f) between its macros" $bank \
    $::env(BANK_GATE_BUFFER) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Spares
# Registers of the top's own logic, the bank gates excepted, each get a group within
# SPARE_RADIUS. A group starts at the first register in x and then y order that no group
# covers yet, and moves within SPARE_SHIFT of it to the emptiest spot of the placement.
# Put on the registers themselves, the groups landed in the port strip and the gaps between
# the partitions, the fullest parts of the die, and cost 70 ps of setup at global route.
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $name] && ![string match $::env(BANK_GATE_PATTERN) [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
  }
}
set registers [lsort -integer -index 1 [lsort -integer -index 0 $registers]]

# Cell area in bins of 2 um, with the blocks, the keep-out and the die's edge as full
set bin [expr {2 * $dbu}]
set die [$block getDieArea]
set ::spare_columns [expr {[$die xMax] / $bin + 1}]
set ::spare_lines [expr {[$die yMax] / $bin + 1}]
set ::spare_full 1e9
array set ::spare_used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        set ::spare_used($i,$j) $::spare_full
      }
    }
  } else {
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set ::spare_used($key) [expr {[info exists ::spare_used($key)] ? $::spare_used($key) + $area : $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      set ::spare_used($i,$j) $::spare_full
    }
  }
}
proc crowding {i j} {
  set sum 0.0
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {$i + $di < 1 || $j + $dj < 1 || $i + $di >= $::spare_columns - 1 || $j + $dj >= $::spare_lines - 1} {
        set sum [expr {$sum + $::spare_full}]
      } elseif {[info exists ::spare_used($key)]} {
        set sum [expr {$sum + $::spare_used($key)}]
      }
    }
  }
  return $sum
}

set shift [expr {int($::env(SPARE_SHIFT) * $dbu / $bin)}]
set groups {}
foreach register [expr {$radius > 0 ? $registers : {}}] {
  lassign $register x y
  set covered 0
  foreach group $groups {
    lassign $group gx gy
    if {hypot($x - $gx, $y - $gy) <= $radius} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set best ""
  for {set di -$shift} {$di <= $shift} {incr di} {
    for {set dj -$shift} {$dj <= $shift} {incr dj} {
      set i [expr {$x / $bin + $di}]
      set j [expr {$y / $bin + $dj}]
      set value [crowding $i $j]
      if {$best eq "" || $value < $best} {
        set best $value
        set spot [list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]
      }
    }
  }
  lappend groups $spot
}

set tie_master [master_of $::env(SPARE_TIE)]
set index 0
foreach group $groups {
  lassign $group x y
  set tie [odb::dbInst_create $block $tie_master spare${index}_tie]
  set low [odb::dbNet_create $block spare${index}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach name $::env(SPARE_GATES) {
    set cell [odb::dbInst_create $block [master_of $name] spare${index}_[string tolower [lindex [split $name _] 0]]]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $cell
  }

  # The flop is clocked from a core_clk leaf, so that the tree builder counts it as a sink
  if {$::env(SPARE_FLOP) ne ""} {
    set flop [odb::dbInst_create $block [master_of $::env(SPARE_FLOP)] spare${index}_flop]
    foreach pin {D SI SE} {
      [$flop findITerm $pin] connect $low
    }
    [$flop findITerm CLK] connect $::bank_core_net
    lappend cells $flop
  }

  set offset 0
  foreach cell $cells {
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    incr offset [[$cell getMaster] getWidth]
  }
  set_dont_touch [get_cells [lmap cell $cells {expr {[string match *_flop [$cell getName]] ? [continue] : [$cell getName]}}]]
  incr index
}
global_connect
utl::info FLW 1205 "$index spare groups of [expr {[llength $::env(SPARE_GATES)] + 1}] cells and a tie cell cover [llength $registers] registers within $::env(SPARE_RADIUS) um"
