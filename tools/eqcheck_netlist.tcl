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

# Clock gate copies
# A layout may copy a clock gate so that each copy clocks part of its registers. A copy of the
# same cell each of whose inputs comes from the same net as its original's, through buffers
# and inverters alone and with as many inversions counted mod 2, gives the same clock, so
# what it drives goes back on the original here and the copy is dropped, which leaves the
# proof the gates of the RTL. A copy that differs in any of that stops the check.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net behind buffers and inverters, with the number of inversions on the way (mod 2)
proc buffered_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] - kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inverted]
}

if {[info exists env(EQUIV_GATE_COPIES)] && $env(EQUIV_GATE_COPIES) ne ""} {
  set merged 0
  foreach copy [$block getInsts] {
    if {![string match $env(EQUIV_GATE_COPIES) [$copy getName]]} {
      continue
    }
    regsub {_part[0-9]+$} [$copy getName] {} name
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [[$gate getMaster] getName] ne [[$copy getMaster] getName]} {
      error "clock gate copy [$copy getName] has no original of its cell"
    }
    set output ""
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal] && [buffered_source [$iterm getNet]] ne [buffered_source [[$gate findITerm [[$iterm getMTerm] getName]] getNet]]} {
        error "clock gate copy [$copy getName]: [[$iterm getMTerm] getName] differs from its original's"
      }
    }
    set target [[$gate findITerm [[$output getMTerm] getName]] getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    incr merged
  }
  puts "$merged clock gate copies merged into their originals"
}

write_verilog $env(EQUIV_NETLIST)
