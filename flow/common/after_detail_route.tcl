# Detailed route report and a second pass

# The router stops once its passes no longer gain, which at the top left shorts in the port
# strip. Started again from its own wires, it mends them, so it gets up to two more passes.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set pass 0} {$pass < 2} {incr pass} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  if {$violations == 0} {
    break
  }
  utl::info FLW 975 "$violations router violations left, routing again"
  detailed_route -output_drc $drc_report -verbose 1
}

check_antennas -report_file $::env(LEVEL_BUILD)/reports/antennas.rpt
