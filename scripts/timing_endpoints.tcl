# Worst path into every endpoint below a slack, in one mode and corner, for sorting into classes
# CHECK_SCOPE is flat (the top and its partitions linked, as flat_design.tcl reads them), top
# (the top alone, with the partition's view of the corner) or port (the partition alone).
# Each path is one line:
#   PATH setup|hold SLACK_PS START END START_CLOCK END_CLOCK ARRIVAL_PS BOUNDARY_PIN
# where BOUNDARY_PIN is the first partition pin on the path (flat), or '-'.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set scope [setting CHECK_SCOPE flat]
set slack_limit [setting CHECK_SLACK_MAX 0]
set max_paths [setting CHECK_MAX_PATHS 20000]

if {$scope eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  set mode [setting CHECK_MODE func]
  set corner [setting CHECK_CORNER SS]
  foreach library [setting CHECK_LIBERTY] {
    read_liberty [require_file $library]
  }
  if {$scope eq "top"} {
    read_liberty [require_file [setting CHECK_PORT_VIEW]]
    read_verilog [require_file [setting CHECK_TOP_NETLIST]]
    link_design gbx_top
    read_spef [require_file [setting CHECK_TOP_SPEF]]
  } elseif {$scope eq "port"} {
    read_verilog [require_file [setting CHECK_PORT_NETLIST]]
    link_design gbx_port
    read_spef [require_file [setting CHECK_PORT_SPEF]]
  } else {
    error "CHECK_SCOPE is flat, top or port, not $scope"
  }
  set partitions {}
  set ::clock_tree_built 1
  read_sdc [require_file [setting CHECK_SDC]]
  set_propagated_clock [all_clocks]
  puts "$scope design: mode $mode, corner $corner"
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_full_name $clock]
}

set counted 0
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count $max_paths -endpoint_path_count 1 \
    -slack_max [expr {$slack_limit}]]
  puts "$label: [llength $paths] endpoints at or below $slack_limit ps, worst [format %.1f [worst_slack -$side]] ps"
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set crossing "-"
    set points [get_property $path points]
    # A path to an output port can end on a point without an arrival
    if {[catch {get_property [lindex $points end] arrival} arrival]} {
      set arrival nan
    }
    foreach point $points {
      if {[catch {get_full_name [get_property $point pin]} name]} {
        continue
      }
      foreach partition $partitions {
        if {[string match "$partition/*" $name]} {
          if {![string match "$partition/*" $start] || ![string match "$partition/*" $end]} {
            set crossing $partition
          }
        }
      }
      if {$crossing ne "-"} {
        break
      }
    }
    puts [format "PATH %s %.1f %s %s %s %s %s %s" $label [get_property $path slack] $start $end \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      $arrival $crossing]
    incr counted
  }
}
puts "TIMING ENDPOINTS DONE $counted"
