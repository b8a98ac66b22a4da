# Clock roots beside their ports

# Each rx clock mux drives one partition's rx tree. It is fixed in the port strip level with
# its clock pin, because the placer otherwise pulls it along the strip towards the test clock.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gbx_port"} {
    lappend partitions [$inst getName]
  }
}

foreach partition $partitions {
  set port [string range $partition end end]
  set mux [net_driver [[[$block findInst $partition] findITerm rx_clk] getNet]]
  if {$mux == ""} {
    utl::error FLW 960 "no cell drives $partition/rx_clk"
  }

  set pin_y [[[$block findBTerm rx_clk_$port] getBBox] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == 0 && [$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
      # Just right of the row's end cap
      set x [expr {[$box xMin] + 2 * [[$row getSite] getWidth]}]
      $mux setOrient [$row getOrient]
      $mux setLocation $x [$box yMin]
      $mux setPlacementStatus FIRM
      utl::info FLW 961 "[$mux getName] drives $partition/rx_clk from the strip beside rx_clk_$port"
      break
    }
  }
}
