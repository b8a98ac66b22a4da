# Top and partition linked as one design, for one mode and corner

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

set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER SS]
set parasitics [setting CHECK_PARASITICS spef]
set clocks [setting CHECK_CLOCKS propagated]

# Libraries
foreach library [setting CHECK_LIBERTY] {
  read_liberty [require_file $library]
}

# Netlists
read_verilog [require_file [setting CHECK_PORT_NETLIST]]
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
# Every copy of the partition takes the same extraction under its own path.
if {$parasitics eq "spef"} {
  read_spef [require_file [setting CHECK_TOP_SPEF]]
  foreach partition $partitions {
    read_spef -path $partition [require_file [setting CHECK_PORT_SPEF]]
  }
  # A netlist newer than its extraction leaves drivers without parasitics, and those would be
  # timed as ideal wires. Outputs that drive nothing, such as those of spare cells, have no
  # wire and are skipped.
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

# Constraints
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [require_file [setting CHECK_SDC]]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  error "CHECK_CLOCKS is propagated or ideal, not $clocks"
}

# Crossings inside the partitions
# The top's constraints see the partitions as views, so the bounds that each partition's own
# constraints put on its rx and core crossings are set again here, clock to clock. Every path
# between a partition's rx clock and core_clk lies inside that partition, where sign-off
# already holds each one to a listed scheme.
if {$mode eq "func"} {
  foreach partition $partitions {
    set rx_clock [get_clocks "rx_clk_[string index $partition end]"]
    set core_clock [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 800 -from $rx_clock -to $core_clock
    set_max_delay -ignore_clock_latency 800 -from $core_clock -to $rx_clock
    set_false_path -hold -from $rx_clock -to $core_clock
    set_false_path -hold -from $core_clock -to $rx_clock
  }
}

puts "flat design: [llength $partitions] partitions, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"

# Clock arrival at every sink, as {pin {clock early late}}
# Clock gates pass the clock on and are no sinks. The SRAMs are sinks of core_clk.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      dict set arrivals [get_full_name $pin] [list $clock $early $late]
    }
  }
  return $arrivals
}
