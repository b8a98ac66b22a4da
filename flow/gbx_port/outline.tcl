# Partition outline from the netlist's area

# The partitions stack four high on the top's west edge, so the height is fixed (111 rows) and
# the width follows from the cell area. Flops are counted at the size of their scan twins,
# which replace them right after this step. The core leaves one row free at the top and the
# bottom, so that the rails and the straps that cover them stay inside the die.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site_width 0.054
set row_height 0.27
set height $::env(PARTITION_HEIGHT)
set core_height [expr {$height - 2 * $row_height}]
set width [expr {$cell_area / ($::env(UTILIZATION_TARGET) / 100.0) / $core_height}]
set width [expr {ceil($width / $site_width) * $site_width}]

# The outline frozen at RTL freeze stands where it is given, so that a netlist that grew
# since fills it a little more and the tops keep their floorplan
if {[info exists ::env(PARTITION_WIDTH)]} {
  set width $::env(PARTITION_WIDTH)
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $row_height $width [expr {$height - $row_height}]"
utl::info FLW 930 [format "cell area %.1f um2, outline %.3f x %.3f um" $cell_area $width $height]
