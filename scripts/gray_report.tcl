# Delay and spread of every Gray pointer bus into its synchronizer

source [file join [file dirname [info script]] flat_design.tcl]

set spread_limit 150.0
set arrivals [clock_arrivals]
set sink_names {}
dict for {pin arrival} $arrivals {
  dict set sink_names [get_full_name [[sta::find_pin $pin] instance]] $pin
}

# Arrival of the launching clock at a pin, as {early late} over both edges of the data
proc data_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set early ""
  set late ""
  foreach line [split $text \n] {
    if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach value [list $rise_early $fall_early] {
      if {[string is double -strict $value] && ($early eq "" || $value < $early)} {
        set early $value
      }
    }
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value] && ($late eq "" || $value > $late)} {
        set late $value
      }
    }
  }
  return [list $early $late]
}

# Buses by synchronizer
# A first stage is a flop of the synchronizer whose data comes from a pointer register. Delay
# is counted from the launching register's clock pin, as the crossing bound counts it. Spread
# is taken at the capturing flops, each against its own clock, from the earliest early
# arrival to the latest late one.
set faults {}
set buses 0
puts [format "%-32s %4s %9s %9s %10s" bus bits "delay ps" "worst bit" "spread ps"]
foreach partition $partitions {
  foreach {pointer synchronizer} {write_gray u_write_gray_sync read_gray u_read_gray_sync} {
    set bits {}
    foreach cell [get_cells -quiet "$partition/u_eb.$synchronizer.sync_reg*"] {
      set data_pin [get_pins "[get_full_name $cell]/D"]
      foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[regexp "u_eb\\.$pointer\\\[(\\d+)\\\]" $start_name -> bit]} {
          dict set bits $bit [list $start_name [get_full_name $data_pin] [get_full_name $cell]]
        }
      }
    }
    set bus "$partition/u_eb.$pointer"
    if {[dict size $bits] < 2} {
      lappend faults "$bus: [dict size $bits] bits found at $synchronizer"
      continue
    }
    incr buses

    set worst_delay ""
    set worst_bit ""
    set first ""
    set last ""
    foreach bit [lsort -integer [dict keys $bits]] {
      lassign [dict get $bits $bit] launch_pin data_pin capture_cell
      if {![dict exists $arrivals $launch_pin]} {
        lappend faults "$bus\[$bit\]: no clock at $launch_pin"
        continue
      }
      lassign [dict get $arrivals $launch_pin] launch_clock launch_early launch_late
      lassign [data_arrival [sta::find_pin $data_pin] $launch_clock] early late
      set capture_pin [dict get $sink_names $capture_cell]
      lassign [dict get $arrivals $capture_pin] capture_clock capture_early capture_late
      if {$early eq "" || $late eq ""} {
        lappend faults "$bus\[$bit\]: no arrival from $launch_clock at $data_pin"
        continue
      }
      set delay [expr {$late - $launch_late}]
      set capture [expr {($capture_early + $capture_late) / 2.0}]
      set from [expr {$early - $capture}]
      set to [expr {$late - $capture}]
      if {$worst_delay eq "" || $delay > $worst_delay} {
        set worst_delay $delay
        set worst_bit $bit
      }
      if {$first eq "" || $from < $first} {
        set first $from
      }
      if {$last eq "" || $to > $last} {
        set last $to
      }
    }
    if {$worst_delay eq "" || $first eq ""} {
      continue
    }
    set spread [expr {$last - $first}]
    puts [format "%-32s %4d %9.1f %9s %10.1f" $bus [dict size $bits] $worst_delay $worst_bit $spread]
    if {$spread > $spread_limit} {
      lappend faults [format "%s: spread %.1f ps, over %.0f ps" $bus $spread $spread_limit]
    }
  }
}
if {$buses == 0} {
  lappend faults "no Gray pointer bus found"
}

# Verdict
# The delay is bounded by the crossing constraint, which sign-off times, so only the spread is
# judged here.
puts ""
puts [format "buses: %d, spread limit %.0f ps, delay bound 800 ps" $buses $spread_limit]
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "GRAY POINTERS $verdict ($mode, $corner, parasitics $parasitics, clocks $clocks)"
exit [expr {[llength $faults] > 0}]
