# Ports placed along one die edge, in the order given

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $matched] == 0} {
      utl::error FLW 901 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Spreads the ports evenly over the stretch from..to (microns along the edge)
proc place_side_pins {side layer names from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x_left [expr {[$die xMin] / double($dbu)}]
  set x_right [expr {[$die xMax] / double($dbu)}]
  set y_bottom [expr {[$die yMin] / double($dbu)}]
  set y_top [expr {[$die yMax] / double($dbu)}]

  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      left   { set location [list $x_left [expr {$y_bottom + $position}]] }
      right  { set location [list $x_right [expr {$y_bottom + $position}]] }
      bottom { set location [list [expr {$x_left + $position}] $y_bottom] }
      top    { set location [list [expr {$x_left + $position}] $y_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
