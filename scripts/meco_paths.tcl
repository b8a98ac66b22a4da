# The paths that a metal-only change made, flat, in one mode and corner
# Worst setup and hold slack into each pin named in CHECK_PATH_PINS (instance/pin, one a line).

source [file join [file dirname [info script]] flat_design.tcl]

set handle [open [require_file [setting CHECK_PATH_PINS]]]
set names [split [string trim [read $handle]] "\n"]
close $handle

set worst_setup 1e9
set worst_hold 1e9
puts [format "%-52s %10s %10s" pin setup_ps hold_ps]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "[llength $pin] pins match $name"
  }
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "no timed $delay path to $name"
    }
    lappend slacks [get_property $path slack]
  }
  lassign $slacks setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "%-52s %10.1f %10.1f" $name $setup $hold]
}
puts [format "worst of %d pins: setup %.1f ps, hold %.1f ps" [llength $names] $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "NEW PATHS FAIL"
} else {
  puts "NEW PATHS PASS"
}
