# Netlist for the equivalence check, without the scan outputs

# From a database, or from a netlist linked on the LEF views
if {[info exists env(EQUIV_ODB)] && $env(EQUIV_ODB) ne ""} {
  read_db $env(EQUIV_ODB)
} else {
  foreach lef $env(EQUIV_LEFS) {
    read_lef $lef
  }
  read_verilog $env(EQUIV_SOURCE)
  link_design $env(EQUIV_TOP)
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $env(EQUIV_NETLIST)
