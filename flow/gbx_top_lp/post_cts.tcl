# Bank clock gates on the built tree, then the top's repair

# Each gate's clock pin goes on the ungated tree net that brings the macro pins closest to the
# mean clock arrival of the registers around the bank at the slow corner. The delay through a
# gate and its buffer is measured with the gate on the nearest net, the nets are ranked by
# their own arrival plus that delay, and the best four are tried with the gate's wire. Each
# net takes one gate at most: left free to choose, seven gates took one trunk net, whose load
# made the macros up to 44 ps late and slowed every register below it. On the nets one stage
# above the leaves alone, or on any net within 40 um, four banks were up to 50 ps late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc bank_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 1208 "no core_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tree nets reached from the root through buffers and inverters alone
proc tree_nets {root} {
  set found {}
  set open [list $root]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend open [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  lappend registers [list $pin {*}[$inst getLocation]]
}

set reach [expr {40 * $dbu}]
set tap_reach [expr {80 * $dbu}]
set taken {}
foreach {iterm root_name} $::bank_gate_clock_pins {
  set gate [$iterm getInst]
  lassign [$gate getLocation] gx gy
  regexp {u_bank([0-9]+)_gate} [$gate getName] -> bank
  set macro_pin ""
  foreach pin_iterm [[$block findNet bank${bank}_clock] getITerms] {
    if {[[[$pin_iterm getInst] getMaster] isBlock]} {
      set macro_pin [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]
    }
  }
  if {$macro_pin eq ""} {
    utl::error FLW 1211 "no macro clock pin on bank${bank}_clock"
  }

  # Registers around the bank
  set near {}
  foreach register $registers {
    lassign $register pin x y
    if {abs($x - $gx) + abs($y - $gy) <= $reach} {
      lappend near $pin
    }
  }
  if {[llength $near] < 4} {
    utl::error FLW 1209 "[llength $near] registers within 40 um of [$gate getName]"
  }

  # Candidates: free tree nets within 80 um
  set root [$block findNet $root_name]
  set candidates {}
  set nearest ""
  foreach net [tree_nets $root] {
    set distance [net_distance $net $gx $gy]
    if {$distance ne "" && $distance <= $tap_reach && [bank_driver $net] ne "" && [$net getName] ni $taken} {
      lappend candidates $net
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 1210 "no free tree net within 80 um of [$gate getName]"
  }

  $iterm connect $nearest
  estimate_parasitics -placement
  set target [expr {[tcl::mathop::+ {*}[lmap pin $near {bank_arrival $pin}]] / [llength $near]}]
  set through [expr {[bank_arrival $macro_pin] - [bank_arrival [$gate getName]/CLK]}]

  set ranked {}
  foreach net $candidates {
    set driver [bank_driver $net]
    set output [lindex [lmap i [$driver getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    lappend ranked [list [expr {abs([bank_arrival [$driver getName]/[[$output getMTerm] getName]] + $through - $target)}] $net]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
    set net [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set error [expr {abs([bank_arrival $macro_pin] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $iterm disconnect
  $iterm connect $best
  lappend taken [$best getName]
  estimate_parasitics -placement
  utl::info FLW 1212 [format "%s on %s: macro pins at %.1f against %.1f for %d registers, %.1f through the gate" \
    [$gate getName] [$best getName] [bank_arrival $macro_pin] $target [llength $near] $through]
}

# Rx clock muxes in SLVT
# In shift the test clock reaches each rx mux from the root buffer already, and on sign-off's
# extraction the rx pins of u_port2 and u_port3 still came 44 ps after their core pins at SS,
# over the partition's 40 ps. The muxes' SLVT twins, of the same footprint, take that time off
# the rx side alone.
foreach inst [$block getInsts] {
  if {![string match u_rx_clk_mux*.u_clock_select [$inst getName]]} {
    continue
  }
  set fast [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$fast == "NULL"} {
    utl::error FLW 1213 "no SLVT twin of [[$inst getMaster] getName]"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $fast
  $inst setDoNotTouch $held
  utl::info FLW 1214 "[$inst getName] is now [$fast getName]"
}
estimate_parasitics -placement

source $::env(COMMON_DIR)/post_cts.tcl
