# Hand-off views of a finished level at one corner: abstract and timing model on sign-off's parasitics

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# Abstract, once for all corners
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# Same layout as sign-off's
# The flow writes its final DEF without the keep-out's routing obstructions, and sign-off
# exports that DEF again, so we drop them too before comparing. Comment lines differ between
# the tools and are skipped.
proc def_lines {path} {
  set stream [open $path]
  set lines [lsearch -all -inline -not -glob [split [read $stream] \n] #*]
  close $stream
  return $lines
}

foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set layout_def [file join $out_dir logs layout_$corner.def]
write_def $layout_def
set ours [def_lines $layout_def]
set signoff_def $::env(HANDOFF_SIGNOFF_DEF)
set theirs [def_lines $signoff_def]
file delete $layout_def
if {$ours ne $theirs} {
  set line 0
  while {[lindex $ours $line] eq [lindex $theirs $line]} {
    incr line
  }
  puts "database: [lindex $ours $line]"
  puts "sign-off: [lindex $theirs $line]"
  error "$signoff_def is not the layout of $::env(HANDOFF_DB)"
}
puts "$signoff_def: the same layout as $::env(HANDOFF_DB)"

# Sign-off's parasitics
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_spef [file join $out_dir ${level}_$corner.spef]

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
