# Clock insertion and skew across the top and the four partitions

source [file join [file dirname [info script]] flat_design.tcl]

if {$clocks ne "propagated"} {
  error "clock trees are judged on propagated clocks only"
}

# Limits in ps: skew, insertion
set limits {
  core_clk {100 600}
  rx_clk_* {80 350}
}

# Sinks by clock
set sinks {}
dict for {pin arrival} [clock_arrivals] {
  dict lappend sinks [lindex $arrival 0] [list $pin {*}[lrange $arrival 1 2]]
}

# Insertion is the latest arrival at any sink. Skew is taken between midpoints of early and
# late arrival, so that the derate is not counted as skew.
set faults {}
puts [format "%-10s %6s %13s %9s %9s  %s" clock sinks "insertion ps" "skew ps" "limits" "latest sink"]
foreach clock [lsort [dict keys $sinks]] {
  set earliest ""
  set latest ""
  set insertion ""
  foreach sink [dict get $sinks $clock] {
    lassign $sink pin early late
    set middle [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $middle < $earliest} {
      set earliest $middle
    }
    if {$latest eq "" || $middle > $latest} {
      set latest $middle
    }
    if {$insertion eq "" || $late > $insertion} {
      set insertion $late
      set latest_sink $pin
    }
  }
  set skew [expr {$latest - $earliest}]

  set limit ""
  foreach {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      break
    }
  }
  set shown [expr {$limit eq "" ? "none" : [join $limit /]}]
  puts [format "%-10s %6d %13.1f %9.1f %9s  %s" $clock [llength [dict get $sinks $clock]] \
    $insertion $skew $shown $latest_sink]
  if {$limit eq ""} {
    continue
  }
  lassign $limit skew_limit insertion_limit
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.1f ps, over %d ps" $clock $skew $skew_limit]
  }
  if {$insertion > $insertion_limit} {
    lappend faults [format "%s insertion %.1f ps, over %d ps" $clock $insertion $insertion_limit]
  }
}

# Every limited clock must reach its sinks
foreach {pattern values} $limits {
  foreach clock [get_clocks $pattern] {
    if {![dict exists $sinks [get_name $clock]]} {
      lappend faults "[get_name $clock] reaches no sink"
    }
  }
}

# Verdict
puts ""
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "CLOCK TREES $verdict ($mode, $corner, parasitics $parasitics)"
exit [expr {[llength $faults] > 0}]
