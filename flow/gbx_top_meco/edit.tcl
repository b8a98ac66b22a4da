# Metal-only change: the spares' new connections and the scan stitches, on release 1.2's final top

read_db $::env(MECO_START_ODB)
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# A spare keeps its dont_touch once rewired, so it is lifted only for the edit
proc meco_connect {inst_name pin net_name {kind ""}} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 1311 "no instance $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    if {$kind != "new"} {
      utl::error FLW 1312 "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

source $::env(MECO_PLAN)

# The changed nets lose their wiring and are routed again alone
set handle [open $::env(MECO_CHANGED_NETS)]
set cleared 0
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 1313 "no net $name"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
close $handle

if {[llength [$block getInsts]] != $before} {
  utl::error FLW 1314 "the edit changed the instance count"
}
utl::info FLW 1315 "$cleared nets cleared for routing, [llength [$block getInsts]] instances as before"
write_def $::env(MECO_EDIT_DEF)
