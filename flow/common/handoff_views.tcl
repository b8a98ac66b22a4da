# Hand-off views of a finished level at one corner: parasitics, timing model and abstract

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# Parasitics
# The kit has one model in its extraction rules, so every corner gets the same RC. The
# extraction runs before any library is read, because with one loaded it reads a few
# couplings differently at each corner. The cut resistances come from the database.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set spef [file join $out_dir ${level}_$corner.spef]
write_spef $spef

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_spef $spef

# Constraints for the model
# The driving cell would add the port buffer's delay to every arc, and the chip derates the
# macro's arcs itself, so those lines are left out. Derates on named cells (the SRAMs, whose
# typical view stands in at every corner) stay, because the chip cannot see them.
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set model_sdc [file join $out_dir model_$corner.sdc]
set sdc_out [open $model_sdc w]
foreach line $sdc_lines {
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  if {$command eq "set_driving_cell"} {
    continue
  }
  if {$command eq "set_timing_derate" && ![string match {*\[get_*} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_out

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing model
write_timing_model -library_name ${level}_$corner -cell_name $level \
  [file join $out_dir ${level}_$corner.lib]
file delete $model_sdc

# Abstract, once for all corners
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
