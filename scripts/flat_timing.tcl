# Flat timing across the top and the four partitions

source [file join [file dirname [info script]] flat_design.tcl]

set faults {}
set boundary [get_pins -of_objects [get_cells $partitions]]

# Whole design
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "setup: worst %.1f ps, total %.1f ps" $setup_slack [total_negative_slack -max]]
puts [format "hold: worst %.1f ps, total %.1f ps" $hold_slack [total_negative_slack -min]]
if {$setup_slack < 0} {
  lappend faults [format "setup slack %.1f ps" $setup_slack]
}
if {$hold_slack < 0} {
  lappend faults [format "hold slack %.1f ps" $hold_slack]
}

# Worst paths of the whole design
foreach {side label slack} [list max setup $setup_slack min hold $hold_slack] {
  if {$slack < 0} {
    puts "\nWorst paths, $label"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
  }
}

# Worst boundary paths
foreach {side label} {max setup min hold} {
  puts "\nBoundary paths, $label"
  report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format end
  report_checks -through $boundary -path_delay $side -fields {slew cap fanout} -digits 1
}

# Port registers against the top flops they talk to
# A pair is a partition register and a top register joined through one partition pin, both
# on core_clk, so pairs exist in functional mode only. Clock arrival is taken midway between
# early and late.
if {$mode eq "func"} {
  set arrivals [clock_arrivals]
  set sink_of {}
  dict for {pin arrival} $arrivals {
    dict set sink_of [get_full_name [[sta::find_pin $pin] instance]] $pin
  }

  proc registers_at {pins} {
    upvar sink_of sink_of
    set found {}
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $sink_of $name]} {
        lappend found [dict get $sink_of $name]
      }
    }
    return [lsort -unique $found]
  }

  proc middle {arrival} {
    lassign $arrival clock early late
    expr {($early + $late) / 2.0}
  }

  puts "\nPort register skew on core_clk (at most 50 ps); offset is port register less top flop"
  puts [format "%-10s %6s %9s %9s %9s  %s" partition pairs "skew ps" "least ps" "most ps" "worst pair"]
  foreach partition $partitions {
    set worst 0.0
    set worst_pair "none"
    set pairs 0
    set least ""
    set most ""
    foreach pin [get_pins $partition/*] {
      if {[get_property $pin direction] eq "input"} {
        set outside [registers_at [get_fanin -to $pin -startpoints_only -flat]]
        set inside [registers_at [get_fanout -from $pin -endpoints_only -flat]]
      } else {
        set inside [registers_at [get_fanin -to $pin -startpoints_only -flat]]
        set outside [registers_at [get_fanout -from $pin -endpoints_only -flat]]
      }
      foreach port_register $inside {
        if {[lindex [dict get $arrivals $port_register] 0] ne "core_clk"} {
          continue
        }
        foreach top_register $outside {
          if {[lindex [dict get $arrivals $top_register] 0] ne "core_clk"} {
            continue
          }
          incr pairs
          set offset [expr {[middle [dict get $arrivals $port_register]] - [middle [dict get $arrivals $top_register]]}]
          if {$least eq "" || $offset < $least} {
            set least $offset
          }
          if {$most eq "" || $offset > $most} {
            set most $offset
          }
          set skew [expr {abs($offset)}]
          if {$skew > $worst} {
            set worst $skew
            set worst_pair "$port_register / $top_register"
          }
        }
      }
    }
    puts [format "%-10s %6d %9.1f %9s %9s  %s" $partition $pairs $worst \
      [expr {$pairs ? [format %.1f $least] : "-"}] [expr {$pairs ? [format %.1f $most] : "-"}] $worst_pair]
    if {$pairs == 0} {
      lappend faults "$partition: no core_clk register pairs across its boundary"
    }
    if {$worst > 50.0} {
      lappend faults [format "%s: port registers %.1f ps from the top flops" $partition $worst]
    }
  }
}

# Verdict
puts ""
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "FLAT TIMING $verdict ($mode, $corner, parasitics $parasitics, clocks $clocks)"
exit [expr {[llength $faults] > 0}]
