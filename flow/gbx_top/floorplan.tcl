# Top floorplan: partitions, SRAM columns, keep-out and pins

source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Blocks stand on the first M4 track above the core's bottom edge, so that their pins meet
# the top's tracks (partition pitch and SRAM height are whole numbers of tracks)
set base [expr {ceil([[$block getCoreArea] yMin] / double($dbu) / 0.048) * 0.048}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Blocks by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gbx_port"} {
    lappend partitions [$inst getName]
    set partition_master $master
  } elseif {[regexp {u_bank([0-9]+)_(lo|hi)} [$inst getName] -> bank half] && [$master isBlock]} {
    dict set srams $bank $half [$inst getName]
    set sram_master $master
  }
}
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Port partitions on the west edge, u_port0 in the south, behind the port strip
set strip $::env(STRIP_WIDTH)
set index 0
foreach name [lsort -dictionary $partitions] {
  set y [expr {$base + $index * $::env(PARTITION_PITCH)}]
  place_macro -macro_name $name -location [list $strip $y] -orientation R0
  incr index
}

# SRAM columns C0 to C5
# A bank is a facing pair at one height: its low half in the column west of the channel,
# mirrored so that its pins face east, and its high half across the channel. The channel
# width is what the outline leaves after channels W and E.
set keepout $::env(KEEPOUT_SIZE)
set fixed_width [expr {$strip + $partition_width + $::env(CHANNEL_WEST) + 6 * $sram_width + $::env(CHANNEL_EAST)}]
set channel [expr {floor(($die_width - $fixed_width) / 3.0 / 0.054) * 0.054}]
utl::info FLW 951 [format "SRAM channels M1 to M3 are %.3f um wide" $channel]

# Stacked SRAMs stand six M4 tracks apart. Abutted, the wire to a pin at the bottom corner of
# the upper one came too close to the obstruction of the lower one.
set sram_gap [expr {6 * 0.048}]
set short_column_y [expr {floor((($die_height - $keepout) - 2 * $sram_height - $sram_gap) / 2.0 / 0.048) * 0.048}]
set columns [list \
  [list {0 1 2} lo MY $channel] \
  [list {0 1 2} hi R0 0] \
  [list {3 4 5} lo MY $channel] \
  [list {3 4 5} hi R0 0] \
  [list {6 7} lo MY $channel] \
  [list {6 7} hi R0 0]]

set x [expr {$strip + $partition_width + $::env(CHANNEL_WEST)}]
set column_edges {}
foreach column $columns {
  lassign $column banks half orientation gap_after
  set y [expr {[llength $banks] == 3 ? $base : $short_column_y}]
  foreach bank $banks {
    place_macro -macro_name [dict get $srams $bank $half] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $sram_height + $sram_gap}]
  }
  lappend column_edges [list $x [expr {$x + $sram_width}]]
  set x [expr {$x + $sram_width + $gap_after}]
}

# Keep-out at the northeast corner, on every layer
set keep_x [expr {round(($die_width - $keepout) * $dbu)}]
set keep_y [expr {round(($die_height - $keepout) * $dbu)}]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $keep_x $keep_y $die_x $die_y
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keep_x $keep_y $die_x $die_y
  }
}

# Rows end at the keep-out, or their taps and end caps would stand under the blockage
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keep_x - $row_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# PCS pins beside their partitions
for {set port 0} {$port < [llength $partitions]} {incr port} {
  set bottom [expr {$base + $port * $::env(PARTITION_PITCH)}]
  set middle [expr {$bottom + $partition_height / 2.0}]
  place_side_pins left M4 [port_names "rx_rst_n_$port pcs${port}_valid pcs${port}_data\[*\]"] \
    [expr {$bottom + 0.5}] [expr {$bottom + $partition_height - 0.5}]
  place_side_pins left M4 [port_names rx_clk_$port] [expr {$middle - 0.3}] [expr {$middle + 0.3}]
}

# 100G outputs on the east edge below the keep-out, out0 south of out1
set split [expr {($die_height - $keepout) / 2.0}]
place_side_pins right M4 [port_names {out0_valid out0_frame_start out0_data[*]}] 1.0 [expr {$split - 0.5}]
place_side_pins right M4 [port_names {out1_valid out1_frame_start out1_data[*]}] [expr {$split + 0.5}] \
  [expr {$die_height - $keepout - 1.0}]

# South pins in the channels, clear of the blocks
# Test and the partitions' scan ports go under channel W, the top's own chains under M1, the
# core clock and reset under M2 and the APB under the short columns.
set west_edge [expr {$strip + $partition_width}]
place_side_pins bottom M5 [concat test_clk test_mode scan_en [bits scan_in 0 15] [bits scan_out 0 15]] \
  [expr {$west_edge + 0.5}] [expr {$west_edge + $::env(CHANNEL_WEST) - 0.5}]
lassign [lindex $column_edges 0] - m1_left
lassign [lindex $column_edges 1] m1_right -
place_side_pins bottom M5 [concat [bits scan_in 16 24] [bits scan_out 16 24]] \
  [expr {$m1_left + 0.5}] [expr {$m1_right - 0.5}]
lassign [lindex $column_edges 2] - m2_left
lassign [lindex $column_edges 3] m2_right -
place_side_pins bottom M5 {core_clk core_rst_n} [expr {$m2_left + 0.5}] [expr {$m2_right - 0.5}]
lassign [lindex $column_edges 4] short_left -
place_side_pins bottom M5 [port_names {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr[*] apb_pwdata[*] apb_prdata[*]}] \
  [expr {$short_left + 0.5}] [expr {$die_width - 0.5}]

# Clock muxes stay as synthesized
# Repair would shrink the mux on each clock root, and the tree builder would copy it out to
# its branches, which hides every branch's way back to the root.
foreach inst [$block getInsts] {
  if {[string match u_*clk_mux*.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source $::env(COMMON_DIR)/scan_swap.tcl
