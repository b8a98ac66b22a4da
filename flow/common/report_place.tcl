# Placed timing at the slow corner, with the constraints' on-chip variation

estimate_parasitics -placement

set report $::env(LEVEL_BUILD)/reports/placed_timing.rpt
file mkdir [file dirname $report]

set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    lappend summary [format "worst setup slack %-10s %8.1f" $name [get_property [lindex $paths 0] slack]]
  }
}
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
