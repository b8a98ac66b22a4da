# Clock tree set-up for the top with bank clock gates

set_wire_rc -clock -layer M5

# Bank clock gates
# The tree builder would treat each gate and its buffer as a branch of its own and clock the
# macros well off the registers around them. The gates' clock pins are taken off the net here
# and hung on the register tree once it is built.
set ::bank_gate_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(BANK_GATE_PATTERN) [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  lappend ::bank_gate_clock_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
if {[llength $::bank_gate_clock_pins] != 16} {
  utl::error FLW 1206 "[expr {[llength $::bank_gate_clock_pins] / 2}] bank clock gates held back from the tree, not 8"
}
utl::info FLW 1207 "8 bank clock gates held back from the tree"

# Write window entries' clock gates, where a level asks for copies
if {[info exists ::env(CLOCK_GATE_COPY_PATTERN)]} {
  source $::env(LP_LEVEL_DIR)/gate_copies.tcl
}
