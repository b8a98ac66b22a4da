# Clock tree set-up

# The platform estimates clock wires at about 51 ohm/um, more than any layer the tree is
# routed on, so the tree is built against M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own and clock them well
# before the registers that they talk to. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] != "NULL"} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/clk] clocks] {get_name $clock}]
    lappend ::sram_clock_pins $iterm [lsort $clocks] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] > 0} {
  utl::info FLW 970 "[expr {[llength $::sram_clock_pins] / 3}] SRAM clock pins held back from the tree"
}
