# Bank enables and clock gates, flat, in one mode and corner
# Setup slack at each macro's ce pin, and where the banks have clock gates, each gate's enable
# slack, load, output slew and lead (the time by which its clock pin sees the edge ahead of the
# macro pins).

source [file join [file dirname [info script]] flat_design.tcl]

proc worst_path {pins} {
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path to [get_full_name $pins]"
  }
  return $path
}

proc one_pin {pattern} {
  set pins [get_pins -hierarchical -quiet $pattern]
  if {[llength $pins] != 1} {
    error "[llength $pins] pins match $pattern"
  }
  return $pins
}

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

set found 0
puts [format "%-6s %-40s %10s %10s %10s" bank pin slack_ps arrival_ps required_ps]
for {set bank 0} {$bank < 8} {incr bank} {
  foreach half {lo hi} {
    set pin [one_pin "*u_bank${bank}_${half}*u_macro/ce_in"]
    set path [worst_path $pin]
    puts [format "%-6s %-40s %10.1f %10.1f %10.1f" $bank [get_full_name $pin] [get_property $path slack] \
      [get_property $path arrival] [get_property $path required]]
    incr found
  }
}
if {$found != 16} {
  error "$found of 16 enable pins timed"
}

set gates [get_cells -hierarchical -quiet *u_bank*_gate*u_icg]
if {[llength $gates]} {
  puts ""
  puts [format "%-6s %10s %10s %10s %10s %10s" gate enable_ps load_fF gclk_slew macro_slew lead_ps]
  for {set bank 0} {$bank < 8} {incr bank} {
    set gate [get_cells -hierarchical *u_bank${bank}_gate*u_icg]
    set name [get_full_name $gate]
    set enable [worst_path [get_pins $name/ENA]]
    set gclk [get_pins $name/GCLK]
    set macro [one_pin "*u_bank${bank}_lo*u_macro/clk"]
    set lead [expr {[rise_arrival $macro] - [rise_arrival [get_pins $name/CLK]]}]
    puts [format "%-6s %10.1f %10s %10.1f %10.1f %10.1f" $bank [get_property $enable slack] \
      [format %.1f [get_property [get_nets -of_objects $gclk] capacitance]] \
      [get_property $gclk slew_max_rise] [get_property $macro slew_max_rise] $lead]
  }
}
puts "BANK ENABLE SLACK PASS"
