# Bad input for the merge of clock gate copies: one copy's enable on its test enable's net
foreach lef $env(EQUIV_LEFS) {
  read_lef $lef
}
read_verilog $env(EQUIV_SOURCE)
link_design $env(EQUIV_TOP)

set block [ord::get_db_block]
set copy ""
foreach inst [$block getInsts] {
  if {[string match $env(EQUIV_GATE_COPIES) [$inst getName]]} {
    set copy $inst
    break
  }
}
if {$copy eq ""} {
  error "no clock gate copy in $env(EQUIV_SOURCE)"
}
set enable [$copy findITerm ENA]
set test [[$copy findITerm SE] getNet]
$enable disconnect
$enable connect $test
puts "[$copy getName]: ENA on [$test getName]"
write_verilog $env(CASE_NETLIST)
