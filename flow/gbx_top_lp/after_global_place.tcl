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
# A bin is full where its centre lies on a block or blockage, so that the gaps of 2.4 um
# between the partitions keep a line of open bins
proc mark_full {box bin} {
  for {set i [expr {([$box xMin] + $bin / 2 - 1) / $bin}]} {$i * $bin + $bin / 2 <= [$box xMax]} {incr i} {
    for {set j [expr {([$box yMin] + $bin / 2 - 1) / $bin}]} {$j * $bin + $bin / 2 <= [$box yMax]} {incr j} {
      if {$i * $bin + $bin / 2 >= [$box xMin] && $j * $bin + $bin / 2 >= [$box yMin]} {
        set ::spare_used($i,$j) $::spare_full
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    mark_full $box $bin
  } else {
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set ::spare_used($key) [expr {[info exists ::spare_used($key)] ? $::spare_used($key) + $area : $area}]
  }
}
foreach blockage [$block getBlockages] {
  mark_full [$blockage getBBox] $bin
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

# Registers over a block
# Global placement leaves some of the top's registers over a partition, whose rows lie
# outside it, and legalization moves them to the nearest rows. Each such register counts
# here at the centre of the nearest bin that is neither block nor blockage.
proc open_bin {i j} {
  expr {$i >= 0 && $j >= 0 && $i < $::spare_columns && $j < $::spare_lines
        && !([info exists ::spare_used($i,$j)] && $::spare_used($i,$j) >= $::spare_full)}
}
set moved 0
set projected {}
foreach register $registers {
  lassign $register x y
  set i0 [expr {$x / $bin}]
  set j0 [expr {$y / $bin}]
  if {![open_bin $i0 $j0]} {
    set nearest ""
    for {set ring 1} {$nearest eq "" && $ring < $::spare_columns + $::spare_lines} {incr ring} {
      for {set di -$ring} {$di <= $ring} {incr di} {
        foreach dj [lsort -unique [list [expr {$ring - abs($di)}] [expr {abs($di) - $ring}]]] {
          set i [expr {$i0 + $di}]
          set j [expr {$j0 + $dj}]
          if {[open_bin $i $j]} {
            set distance [expr {hypot($i * $bin + $bin / 2 - $x, $j * $bin + $bin / 2 - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
              set nearest [list $distance [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]
            }
          }
        }
      }
    }
    lassign $nearest - x y
    incr moved
  }
  lappend projected [list [expr {int($x)}] [expr {int($y)}]]
}
set registers [lsort -integer -index 1 [lsort -integer -index 0 $projected]]
utl::info FLW 1210 "$moved of [llength $registers] registers over a block counted at the nearest open bin"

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
  # Global placement leaves some registers over a partition, whose rows lie outside it: the
  # window then grows until it holds a bin that is neither block nor blockage.
  set best ""
  for {set window $shift} {$best eq ""} {incr window $shift} {
    if {$window > 8 * $shift} {
      utl::error FLW 1209 [format "no open bin within %d um of the register at (%.2f, %.2f)" \
        [expr {$window * 2}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    for {set di -$window} {$di <= $window} {incr di} {
      for {set dj -$window} {$dj <= $window} {incr dj} {
        set i [expr {$x / $bin + $di}]
        set j [expr {$y / $bin + $dj}]
        if {$i < 0 || $j < 0 || $i >= $::spare_columns || $j >= $::spare_lines
            || ([info exists ::spare_used($i,$j)] && $::spare_used($i,$j) >= $::spare_full)} {
          continue
        }
        set value [crowding $i $j]
        if {$best eq "" || $value < $best} {
          set best $value
          set spot [list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]
        }
      }
    }
  }
  lappend groups $spot
}

# Legal places for the groups
# Left at their spots among the overlapping cells of global placement, the groups were
# legalized with the logic, and in the full gaps between the partitions single cells of a
# group went up to 40 um from it, so that registers there found no spare of a type within
# 30 um. Each cell of a group is put here on the free row sites nearest the group's spot,
# clear of the taps, blocks, blockages, bank gates and the spare cells before it, and is
# held FIRM: legalization then moves the logic around it.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]
      || [string match $::env(BANK_GATE_PATTERN) [$inst getName]] || [string match bank*_clock_buffer [$inst getName]]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {obstacles x0 y0 x1 y1} {
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The free run of sites nearest to (x, y) for a cell of the given width, searched within
# SPARE_SHIFT of the spot; returns x, y and the row's orientation, or nothing
proc spare_site {rows x y width reach} {
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    set obstacles {}
    foreach obstacle $::spare_obstacles {
      if {[lindex $obstacle 1] < $y1 && $y0 < [lindex $obstacle 3]} {
        lappend obstacles $obstacle
      }
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found 0
      foreach x0 [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
        if {$x0 < [$box xMin] || $x0 + $width > [$box xMax] || ($best ne "" && $cost >= [lindex $best 0])} {
          continue
        }
        if {[spare_free $obstacles $x0 $y0 [expr {$x0 + $width}] $y1]} {
          set best [list $cost $x0 $y0 [$row getOrient]]
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  return [lrange $best 1 end]
}

set tie_master [master_of $::env(SPARE_TIE)]
set rows [$block getRows]
set reach [expr {$::env(SPARE_SHIFT) * $dbu}]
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

  foreach cell $cells {
    set master [$cell getMaster]
    set place ""
    for {set wide 1} {$place eq "" && $wide <= 3} {incr wide} {
      set place [spare_site $rows $x $y [$master getWidth] [expr {$wide * $reach}]]
    }
    if {$place eq ""} {
      utl::error FLW 1208 [format "no free site for %s within %s um of (%.2f, %.2f)" [$cell getName] \
        [expr {3 * $::env(SPARE_SHIFT)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign $place cell_x cell_y orient
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus FIRM
    lappend ::spare_obstacles [list $cell_x $cell_y [expr {$cell_x + [$master getWidth]}] [expr {$cell_y + [$master getHeight]}]]
  }
  set_dont_touch [get_cells [lmap cell $cells {expr {[string match *_flop [$cell getName]] ? [continue] : [$cell getName]}}]]
  incr index
}
global_connect
utl::info FLW 1205 "$index spare groups of [expr {[llength $::env(SPARE_GATES)] + 1}] cells and a tie cell cover [llength $registers] registers within $::env(SPARE_RADIUS) um, held on legal sites"
