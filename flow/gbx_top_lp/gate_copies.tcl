# Clock gate copies
# Placement spreads the registers of one write window entry along the gaps between the
# partitions and the port strip, up to 260 um (x and y added) from end to end. The tree
# builder takes a gate as one sink and its registers as one tree, which on release 1.5's
# 1.2 GHz top then ran up to 130 um from the gate's root buffer and came 170 ps after the
# registers of the ungated tree. A gate whose registers span more than CLOCK_GATE_SPAN um is
# split here at the median of the longer side until no part spans more. Each part away from
# the gate gets a copy of it with the same inputs, at the part's centre, so that the tree
# builder sees short gated trees and taps each copy where its own tree's delay is balanced.
# Gate and copies take CLOCK_GATE_MASTER, since the ICGx1 of the RTL needed up to 100 ps to
# drive its tree's first buffer.
proc gate_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc gate_parts {points limit} {
  if {[llength $points] < 2 || [gate_span $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [gate_parts [lrange $sorted $half end] $limit]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
set limit [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_COPY_PATTERN) [$gate getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend points [list $iterm $x $y]
    }
  }
  $gate swapMaster $master
  set parts [gate_parts $points $limit]
  if {[llength $parts] < 2} {
    continue
  }

  # The part nearest the gate stays on it
  lassign [$gate getLocation] gx gy
  set nearest 0
  set best ""
  set centres {}
  for {set i 0} {$i < [llength $parts]} {incr i} {
    set part [lindex $parts $i]
    set cx [expr {int(round([::tcl::mathop::+ 0 {*}[lmap point $part {lindex $point 1}]] / double([llength $part])))}]
    set cy [expr {int(round([::tcl::mathop::+ 0 {*}[lmap point $part {lindex $point 2}]] / double([llength $part])))}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $i
    }
  }

  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {$i == $nearest} {
      continue
    }
    set name [$gate getName]_part$i
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    [$copy findITerm GCLK] connect $part_net
    foreach point [lindex $parts $i] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    lassign [lindex $centres $i] cx cy
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr gates
}
if {$copies > 0} {
  global_connect
  detailed_placement
}
utl::info FLW 1230 "$gates clock gates over $::env(CLOCK_GATE_SPAN) um split, with $copies copies"
