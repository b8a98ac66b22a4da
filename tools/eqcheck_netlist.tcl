# Placed netlist for the equivalence check, without the scan outputs that the RTL ties low

read_db $env(EQUIV_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $env(EQUIV_NETLIST)
