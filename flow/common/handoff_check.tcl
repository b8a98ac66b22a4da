# Read back the hand-off views of a level and check that they agree

set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set faults {}

# Abstract
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef [file join $dir $level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$level.lef holds no macro $level"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort -unique $lef_pins]
puts [format "%s.lef: %.3f x %.3f um, %d signal pins" $level \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins]]

# Timing models
foreach corner $corners {
  read_liberty [file join $dir ${level}_$corner.lib]
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    lappend faults "${level}_$corner.lib holds no cell $level"
    continue
  }
  set lib_pins [lsort -unique [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
  if {$lib_pins ne $lef_pins} {
    lappend faults "${level}_$corner.lib and $level.lef name different pins"
  }
  puts "${level}_$corner.lib: cell $level, [llength $lib_pins] pins"
}

# Netlist with the parasitics of each corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog [file join $dir $level.v]
link_design $level
set ports [lsort -unique [lmap port [get_ports *] {get_full_name $port}]]
if {$ports ne $lef_pins} {
  lappend faults "$level.v and $level.lef name different ports"
}
puts "$level.v: [llength [get_cells *]] instances, [llength $ports] ports"

# A partition output that the top leaves open has no wire, so only drivers with loads count
foreach corner $corners {
  read_spef [file join $dir ${level}_$corner.spef]
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  set open 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$net ne "" && [llength $loads] == 0} {
      incr open
    } else {
      incr bare
    }
  }
  if {$bare > 0} {
    lappend faults "${level}_$corner.spef misses $bare driven nets of $level.v"
  } else {
    puts "${level}_$corner.spef: every driven net annotated, $open macro outputs left open"
  }
}

# Constraints of each mode
# Both files are read into one session, so only the functional mode, read first, is timed.
set ::clock_tree_built 1
read_sdc [file join $dir $level.func.sdc]
set_propagated_clock [all_clocks]
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "$level.func.sdc: [llength [all_clocks]] clocks, [string trim $setup], [string trim $hold]"
read_sdc [file join $dir $level.shift.sdc]
puts "$level.shift.sdc: read"

foreach fault $faults {
  puts "FAIL $fault"
}
# Named after the folder, because the ECO top keeps the released top's cell name
puts "HANDOFF VIEWS [expr {[llength $faults] ? "FAIL" : "PASS"}] ([file tail [file normalize $dir]])"
exit [expr {[llength $faults] > 0}]
