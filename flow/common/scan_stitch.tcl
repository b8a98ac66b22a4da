# Scan chains stitched by location

# SCAN_CHAINS pairs a clock of the constraints with the number of chains that its flops form.
# Chain k runs from scan_in[SCAN_FIRST_BIT + k] to scan_out of the same bit.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each flop is keyed by the SDC clock that reaches its clock pin
proc flop_clock {inst} {
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 924 "[$inst getName] is reached by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Serpentine through strips across the longer side of the flops' bounding box. A strip of
# sqrt(3 A / N) for N flops over an area A keeps the wire along the strips and across them
# about equal, which is near the shortest chain.
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set strip [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $points]))}]

  set keyed {}
  foreach point $points {
    lassign $point inst x y
    if {$width >= $height} {
      set lane [expr {int(($x - $x_min) / $strip)}]
      set along [expr {$lane % 2 ? -$y : $y}]
    } else {
      set lane [expr {int(($y - $y_min) / $strip)}]
      set along [expr {$lane % 2 ? -$x : $x}]
    }
    lappend keyed [list $lane $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate stay together in the chain, in the order in which the
# serpentine first meets them, so that few scan links cross between gated branches of the
# tree, whose skew makes such links hold misses
proc keep_gates {ordered} {
  set groups {}
  foreach inst $ordered {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [concat {*}[dict values $groups]]
}

# A chain must not end on a synchronizer stage, so the last plain flop is moved to the end
proc safe_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *sync_reg* [[lindex $chain $i] getName]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  utl::error FLW 920 "chain holds synchronizer flops only"
}

# The scan output is freed from the constant that the netlist drives it with
proc drive_scan_out {bterm net} {
  set old_net [$bterm getNet]
  set sink $bterm
  while {$old_net != "NULL"} {
    set driver [net_driver $old_net]
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set sink [$inst findITerm A]
      set old_net [$sink getNet]
    } else {
      break
    }
  }
  $sink disconnect
  $sink connect $net
  if {$old_net != "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
}

# Flops by clock
set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [flop_clock $inst] $inst
}

# Chains, each a stretch of its clock's serpentine
set bit $::env(SCAN_FIRST_BIT)
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock] || [llength [dict get $domains $clock]] < $count} {
    utl::error FLW 921 "clock $clock has too few scan flops for $count chains"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  set ordered [serpentine $flops]
  if {[info exists ::env(SCAN_KEEP_GATES)] && $::env(SCAN_KEEP_GATES)} {
    set ordered [keep_gates $ordered]
  }
  set total [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [safe_end [lrange $ordered $first $last]]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $inst QN]
    }
    drive_scan_out [$block findBTerm "scan_out\[$bit\]"] $net

    utl::info FLW 922 "chain $bit: [llength $chain] flops on $clock, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr bit
  }
}

foreach clock [dict keys $domains] {
  utl::error FLW 923 "[llength [dict get $domains $clock]] scan flops on clock $clock belong to no chain"
}
