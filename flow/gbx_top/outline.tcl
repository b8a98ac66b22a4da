# Top outline from the netlist's area

# The height is set by columns of three SRAMs (126 um) and fits four partitions. The width
# follows from the standard-cell area at the target utilization, counted over the core less
# partitions, SRAMs and the keep-out. Flops count at the size of their scan twins. The core
# leaves one row free at the top and the bottom, so that the rails stay inside the die.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set row_height 0.27
set height $::env(TOP_HEIGHT)
set core_height [expr {$height - 2 * $row_height}]
set keepout [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
set free_area [expr {$cell_area / ($::env(UTILIZATION_TARGET) / 100.0)}]
set width [expr {($free_area + $block_area + $keepout) / $core_height}]
set width [expr {ceil($width / 0.054) * 0.054}]

# The outline was fixed at RTL freeze. A later netlist that asks for another width is told,
# and the frozen width is kept.
if {[info exists ::env(TOP_WIDTH)]} {
  if {abs($width - $::env(TOP_WIDTH)) > 0.001} {
    utl::warn FLW 951 [format "the netlist asks for %.3f um at %s%%, the frozen outline is %.3f um" \
      $width $::env(UTILIZATION_TARGET) $::env(TOP_WIDTH)]
  }
  set width $::env(TOP_WIDTH)
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $row_height $width [expr {$height - $row_height}]"
utl::info FLW 950 [format "cell area %.1f um2, blocks %.1f um2, outline %.3f x %.3f um" \
  $cell_area $block_area $width $height]
