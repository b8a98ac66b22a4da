# Timing of a stage at each corner

set report_file $::env(LEVEL_BUILD)/reports/$::env(STAGE_REPORT)_timing.rpt
file mkdir [file dirname $report_file]

set lines {}
foreach corner [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "default"}] {
  set scene [expr {$corner eq "default" ? {} : [list -corner $corner]}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 1 -sort_by_slack {*}$scene]
      if {[llength $paths] > 0} {
        lappend lines [format "%-8s %-5s %-10s %8.1f" $corner $label $name [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

report_tns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
