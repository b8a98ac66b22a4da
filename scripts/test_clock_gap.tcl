# Test clock gap between the two clock pins of every partition, in shift

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set corner [setting CHECK_CORNER SS]
set parasitics [setting CHECK_PARASITICS spef]
set test_clock [setting CHECK_TEST_CLOCK test_clk]
set budget 40.0

# Libraries and the partition's view
foreach library [setting CHECK_LIBERTY] {
  read_liberty [require_file $library]
}
read_liberty [require_file [setting CHECK_PORT_VIEW]]

# Top netlist
read_verilog [require_file [setting CHECK_TOP_NETLIST]]
link_design gbx_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "gbx_port"} {
    lappend partitions [get_full_name $cell]
  }
}
if {![llength $partitions]} {
  error "the top holds no gbx_port instance"
}

# Parasitics
# The partition is a view here, so the top's extraction ends at its pins, where the arrivals
# are taken. A driver left without parasitics would be timed as an ideal wire. The partition
# outputs that the top leaves open, and the outputs of spare cells, have no wire and so no
# parasitics, and they are skipped.
if {$parasitics eq "spef"} {
  read_spef [require_file [setting CHECK_TOP_SPEF]]
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set open 0
  set uncovered {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])} {
        incr open
        continue
      }
    }
    lappend uncovered $name
  }
  puts "parasitics: [llength $uncovered] drivers not annotated, $open open outputs skipped"
  if {[llength $uncovered]} {
    puts "not annotated: [lrange $uncovered 0 9]"
    error "parasitics do not cover the netlist"
  }
} elseif {$parasitics ne "none"} {
  error "CHECK_PARASITICS is spef or none, not $parasitics"
}

# Shift constraints
set ::clock_tree_built 1
read_sdc [require_file [setting CHECK_SDC]]
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet $test_clock]]} {
  error "the constraints define no clock $test_clock"
}

# Arrival of the test clock's rising edge at a pin, midway between early and late
proc test_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {[regexp "\\($::test_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Gap per partition, rx pin less core pin
set faults {}
puts "\nTest clock at the partition pins ($corner), budget $budget ps either way"
puts [format "%-10s %12s %12s %9s" partition "core_clk ps" "rx_clk ps" "gap ps"]
foreach partition $partitions {
  set core [test_clock_arrival $partition/core_clk]
  set rx [test_clock_arrival $partition/rx_clk]
  set missing {}
  foreach {pin arrival} [list core_clk $core rx_clk $rx] {
    if {$arrival eq ""} {
      lappend missing $pin
      lappend faults "$partition: no $test_clock arrival at $pin"
    }
  }
  if {[llength $missing]} {
    puts [format "%-10s %12s %12s %9s" $partition \
      [expr {$core eq "" ? "none" : [format %.1f $core]}] [expr {$rx eq "" ? "none" : [format %.1f $rx]}] -]
    continue
  }
  set gap [expr {$rx - $core}]
  puts [format "%-10s %12.1f %12.1f %+9.1f" $partition $core $rx $gap]
  if {abs($gap) > $budget} {
    lappend faults [format "%s: test clock gap %+.1f ps, over %.0f ps" $partition $gap $budget]
  }
}

# Verdict
puts ""
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "TEST CLOCK GAP $verdict ($corner, [llength $partitions] partitions, parasitics $parasitics)"
exit [expr {[llength $faults] > 0}]
