# Detailed route report

check_antennas -report_file $::env(LEVEL_BUILD)/reports/antennas.rpt
