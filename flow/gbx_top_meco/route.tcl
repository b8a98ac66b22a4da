# Metal-only change: routing of the changed nets alone, in a scratch session read from DEF
# The router reroutes neighbours and clock trunks of a routed design even when their wires are
# FIXED, so every other signal net is turned into a special net with its shapes as special
# wires. The router then sees them as fixed metal, and the changed nets' new wiring is spliced
# into the edited DEF afterwards.

foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_EDIT_DEF)
set block [ord::get_db_block]
set_thread_count $::env(MECO_THREADS)

set handle [open $::env(MECO_CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

# Held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set origin [$shape getViaXY]
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via [lindex $origin 0] [lindex $origin 1] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1301 "$held nets held as special wiring, $shapes shapes"

# Changed nets on M2 to M7 only, so that M8, M9 and their vias stay as they are
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 1302 "$unrouted nets to route"
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(MECO_DRC_REPORT) -verbose 1
set left [finish_route]
if {$left > 0} {
  # The held nets beside the markers are written out, so that the next attempt can free them
  set report [open $::env(MECO_DRC_REPORT)]
  set neighbours [dict create]
  foreach {marker name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {![dict exists $changed $name]} {
      dict set neighbours $name 1
    }
  }
  close $report
  set output [open $::env(MECO_NEIGHBOURS) w]
  puts $output [join [dict keys $neighbours] "\n"]
  close $output
  utl::error FLW 1303 "$left routing violations left on the changed nets, beside [dict size $neighbours] held nets"
}
utl::info FLW 1304 "changed nets routed with no violation"
write_def $::env(MECO_ROUTED_DEF)
