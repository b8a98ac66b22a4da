# Scan flops in place of plain ones

# Each DFFHQN or DFFLQN gets the SDFH or SDFL of the same drive and threshold voltage. The
# scan data input stays open here and is joined when the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net == "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$twin == "NULL"} {
    utl::error FLW 910 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

utl::info FLW 911 "scan flops swapped in: $swapped"
foreach entry $kept {
  utl::info FLW 912 "left without scan: $entry"
}

# Exceptions that named the old flops' pins went with them, so the constraints are read again
read_sdc $::env(FLOW_SDC)
