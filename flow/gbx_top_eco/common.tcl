# Procedures shared by the functional ECO's steps

proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A cell may go once nothing reads its outputs, unless it holds state or is a block
proc dead_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [net_loads $net] > 0} {
      return 0
    }
  }
  return 1
}

# An input port is joined after its input buffer, where it has one
proc port_net {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centers of the other placed pins on a net
proc pin_points {net self} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst != $self && [$inst isPlaced]} {
      lappend points [center $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc lock_placed {block skip} {
  set skipped [dict create]
  foreach inst $skip {
    dict set skipped [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $skipped [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# Resized release cells may move to a legal place
proc unlock_changed {block locked before} {
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst != "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc restore_statuses {block statuses} {
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Signal and clock nets on every cell that is new, resized or moved
proc changed_nets {block before} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set length [distance $inst $candidate]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}

# Release scan flops on core_clk whose clock passes no clock gate
proc core_flops {block skip} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $skip} {
      continue
    }
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    while {$net != "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        break
      }
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$gated} {
      lappend flops $inst
    }
  }
  return $flops
}

# The scan flop whose output reaches a net through buffers and inverters, if any
proc scan_source {net} {
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The link A to B nearest the new flops is cut, and they go in between, nearest first
proc stitch_into_chain {block flops neighbours touched_name} {
  upvar $touched_name touched
  set candidates [lsort -real -index 1 [lmap flop $neighbours {list $flop [distance $flop [lindex $flops 0]]}]]
  set after ""
  foreach candidate $candidates {
    set flop [lindex $candidate 0]
    set link [[$flop findITerm SI] getNet]
    if {$link != "NULL" && [scan_source $link] ne ""} {
      set after $flop
      break
    }
  }
  if {$after eq ""} {
    utl::error FLW 1109 "no scan link found beside the new flops"
  }
  set link [[$after findITerm SI] getNet]
  set before [scan_source $link]
  dict set touched [$link getName] 1

  set left $flops
  set current $before
  set order {}
  while {[llength $left] > 0} {
    set next [nearest $current $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set current $next
  }
  set net $link
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    dict set touched [$net getName] 1
  }
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $net
  utl::info FLW 1110 "scan link [$before getName] to [$after getName] now runs through [join [lmap flop $order {$flop getName}] {, }]"
}

proc report_slacks {scenes label} {
  foreach scene $scenes {
    utl::info FLW 1111 [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# A point inside a block goes to the nearest edge of it, a margin beyond
proc outside_blocks {x y blocks margin} {
  foreach box $blocks {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] length x y
  }
  list $x $y
}

# Nets that the ECO left alone are kept from the repairs, and given back afterwards
proc hold_untouched {block touched} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_held {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}
