# Worst setup path through each core_clk pin of one partition, flat, in one mode and corner
# For each pin: slack, the launch clock's arrival at the start register, the data's arrival
# at the last cell on the launching level's side, the required time at the end, and the data
# delay on each side of the pin (the partition's and the top's), in ps.

source [file join [file dirname [info script]] flat_design.tcl]

set partition [lindex $partitions 0]
if {[info exists ::env(CHECK_PARTITION)] && $::env(CHECK_PARTITION) ne ""} {
  set partition [setting CHECK_PARTITION]
}

puts [format "%-22s %-6s %8s %8s %8s %8s %8s %8s  %s" pin dir slack launch at_pin required inside outside "start -> end"]
set rows 0
foreach pin [lsort [get_pins $partition/*]] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk" ||
      [get_full_name [get_property $path startpoint_clock]] ne "core_clk"} {
    continue
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set required [get_property [lindex $points end] required]
  set at_pin ""
  foreach point $points {
    set point_name [get_full_name [get_property $point pin]]
    set inside [string match "$partition/*" $point_name]
    if {$direction eq "output" && $inside} {
      set at_pin [get_property $point arrival]
    }
    if {$direction eq "input" && !$inside} {
      set at_pin [get_property $point arrival]
    }
  }
  if {$at_pin eq ""} {
    continue
  }
  if {$direction eq "output"} {
    set inside_share [expr {$at_pin - $launch}]
    set outside_share [expr {$arrival - $at_pin}]
  } else {
    set inside_share [expr {$arrival - $at_pin}]
    set outside_share [expr {$at_pin - $launch}]
  }
  puts [format "%-22s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s -> %s" [string range $name [string length $partition/] end] \
    $direction [get_property $path slack] $launch $at_pin $required $inside_share $outside_share \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr rows
}
puts "BOUNDARY PATHS DONE $rows"
