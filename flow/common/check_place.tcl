# Checks that stop the flow after placement

set block [ord::get_db_block]
set faults {}

# Constraints that match nothing
set sdc_log $::env(RESULTS_DIR)/sdc_reread.log
log_begin $sdc_log
read_sdc $::env(FLOW_SDC)
log_end
set sdc_channel [open $sdc_log]
foreach line [split [read $sdc_channel] \n] {
  if {[regexp {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $line]} {
    lappend faults "constraint: $line"
  }
}
close $sdc_channel

# Unconstrained endpoints
set setup_report $::env(RESULTS_DIR)/check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $setup_report
set setup_channel [open $setup_report]
set setup_text [read $setup_channel]
close $setup_channel
if {[regexp {There are ([0-9]+) unconstrained endpoints} $setup_text -> count]} {
  lappend faults "timing: $count unconstrained endpoints, listed in $setup_report"
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# Macros and blocks inside the core, placed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro: [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other == $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net grid is broken: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 940 "[llength $faults] placement check faults"
}
utl::info FLW 941 "placement checks passed"
