# Synthesis of one level, driven by tools/flow.mk

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir/reports
set_thread_count $env(SYNTH_THREADS)

# Libraries
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells and clock gates are left to the flow.
# FAx1 comes in one weak size only, and as an XOR3 in parity trees it drove long wires at 570 ps of slew.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*}

# Registers
set_register_policy keep
set_keep_registers

# Sources
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
# The stages are the hints that equivalence checking needs. A synthesis of a small change to
# a released level's text builds its operators and register polarities as the release's
# synthesis did (SYNTH_LIKE, that run's choices), so that its stages lead close to the
# release's netlist.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like [list -like $env(SYNTH_LIKE)]
}
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages {*}$like

# Reports
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/synth_checks.txt
report_choices > $out_dir/reports/synth_choices.txt

# Threshold voltage mix
# The cell mix allows at most 35% SLVT cells, so a netlist over that is not written.
set usage [open $out_dir/reports/synth_cells.txt]
set cells 0
set slvt 0
foreach line [split [read $usage] \n] {
  if {[regexp {^\s*([0-9]+)\s+\S+\s+\S+_ASAP7_75t_([A-Z]+)$} $line -> count vt]} {
    incr cells $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $usage
set share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share > 35.0} {
  error [format "SLVT share %.1f%% is over 35%%" $share]
}

write_netlist -flat $out_dir/synth.v
