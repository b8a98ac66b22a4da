# Repair on the built tree

# SRAM clock pins beside the register tree
# Each SRAM gets a buffer of its own, driven from the same branch as the nearest leaf
# buffer of its clock, so that it is clocked with the registers around it. Hung on the leaf
# itself, its pin and wire slowed that leaf's edges past the clock slew limit. Only leaves
# that reach the SRAM's own clock net through buffers alone serve, since a branch behind a
# clock gate would gate the SRAM too.
proc ungated {inst root_name} {
  set net [[$inst findITerm A] getNet]
  for {set hop 0} {$hop < 40 && $net != "NULL"} {incr hop} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return 0
}

if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins] > 0} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[dict exists $leaves [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set leaves [$inst getName] [list $inst $clocks {*}[$inst getLocation]]
  }

  foreach {iterm clocks root_name} $::sram_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf inst leaf_clocks x y
      if {$leaf_clocks ne $clocks || ![ungated $inst $root_name]} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 971 "no leaf of [join $clocks] near [[$iterm getInst] getName]"
    }
    set sram [[$iterm getInst] getName]
    set branch [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] ${sram}_clock_buffer]
    set net [odb::dbNet_create $block ${sram}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 972 [format "%s/clk by its own buffer beside %s, %.1f um away" $sram [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  global_connect
  detailed_placement
}

# Wide leaves
# Flops that placement spread along the gaps between the partitions share leaves whose wires
# run up to 130 um: on release 1.5's 1.2 GHz top such a leaf of a BUFx16f gave 80 ps of
# clock slew at TT against 60. A leaf whose registers span more than CLOCK_LEAF_SPAN (40 um
# at the top, x and y added) is split at the median of its longer side, again and again,
# until no part spans more; each part away from the leaf buffer gets a copy of that buffer,
# driven from the same net and placed at the part's centre, so that the registers keep the
# same number of stages. Only nets that end on registers count as leaves: widening trunk
# buffers as well had moved the whole tree against the partitions' pins. Where a level sets
# CLOCK_TRUNK_SPLIT, the other nets of the trees behind clock gates are split too, into parts
# of twice that span, since a gate's root buffer drove leaf buffers up to 130 um away; there
# each far part gets a buffer of its own on the net, one stage more. Copies of a gate's root
# buffer had loaded the gate's own output with long wires, and on the 1.2 GHz top 1,437
# nets then had to cross the SRAMs' west edge on 1,285 tracks (GRT-0116).
proc leaf_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Parts of at most the span, each a list of {iterm x y}
proc leaf_parts {points limit} {
  if {[llength $points] < 2 || [leaf_span $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [leaf_parts [lrange $sorted $half end] $limit]
}

# A net behind a clock gate: buffers alone lead up from it to the gate's output
proc behind_gate {net} {
  for {set hop 0} {$hop < 20 && $net != "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![string match BUF* $name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
set copies 0
# Leaves first, then the trunks with the leaves' copies among their loads
foreach pass {0 1} {
  set leaves {}
  foreach net [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set trunk 0
    set block_load 0
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set block_load 1
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set trunk 1
      }
      lassign [$iterm getAvgXY] - x y
      lappend points [list $iterm $x $y]
    }
    if {$driver eq "" || $block_load || [llength $points] < 2 || ![string match BUFx* [[$driver getMaster] getName]]} {
      continue
    }
    if {$trunk != $pass || ($trunk && !([env_var_equals CLOCK_TRUNK_SPLIT 1] && [behind_gate $net]))} {
      continue
    }
    lappend leaves [list $net $driver $points $trunk]
  }
  foreach leaf $leaves {
    lassign $leaf net driver points trunk
    set parts [leaf_parts $points [expr {($trunk ? 2 : 1) * $::env(CLOCK_LEAF_SPAN) * $dbu}]]
    if {[llength $parts] < 2} {
      continue
    }
    # The part nearest the leaf buffer stays on it
    lassign [$driver getLocation] dx dy
    set nearest 0
    set best ""
    set centres {}
    for {set i 0} {$i < [llength $parts]} {incr i} {
      set part [lindex $parts $i]
      set cx [expr {int(round([::tcl::mathop::+ 0 {*}[lmap point $part {lindex $point 1}]] / double([llength $part])))}]
      set cy [expr {int(round([::tcl::mathop::+ 0 {*}[lmap point $part {lindex $point 2}]] / double([llength $part])))}]
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    set input [expr {$trunk ? $net : [[$driver findITerm A] getNet]}]
    for {set i 0} {$i < [llength $parts]} {incr i} {
      if {$i == $nearest} {
        continue
      }
      lassign [lindex $centres $i] cx cy
      set name [$driver getName]_part$i
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set part_net [odb::dbNet_create $block ${name}_net]
      $part_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $part_net
      foreach point [lindex $parts $i] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr split
  }
}
if {$copies > 0} {
  global_connect
  detailed_placement
}
if {[info exists ::env(CLOCK_LEAF_SPAN)]} {
  utl::info FLW 977 "$split clock nets over $::env(CLOCK_LEAF_SPAN) um split, with $copies new buffers"
}

# Constraints again, with the port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Equal trees
# In shift mode one test clock drives every tree, so a tree that ends early turns its port
# and crossing paths into hold misses. Each earlier tree gets buffers at its root, behind
# the clock mux where there is one, until its registers' mean arrival at the slow corner
# is within 15 ps of the latest.
set block [ord::get_db_block]

proc tree_root {port} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set net $start
  while {$net != "NULL"} {
    set loads [lsort -unique [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]]
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$output getNet]
    }
    set net [$output getNet]
  }
  return $start
}

proc pad_root {label root measure target} {
  set added 0
  set value [uplevel #0 $measure]
  while {$value < $target - 15 && $added < 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$root getName] -buffer_name ${label}_delay \
      -net_name ${label}_delay
    estimate_parasitics -placement
    set value [uplevel #0 $measure]
    incr added
  }
  utl::info FLW 973 [format "%s: %d root buffers, %.1f ps against %.1f" $label $added $value $target]
}

# The clock muxes are held from the floorplan on, and let go here only for the buffers around them
set clock_muxes [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] && [string match u_*clk_mux*.* [$inst getName]] ? $inst : [continue]}}]
foreach inst $clock_muxes {
  $inst setDoNotTouch 0
}

set means {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    continue
  }
  set mean [mean_clock_arrival [get_name $clock] slow]
  if {$mean > 0} {
    dict set means [get_name $clock] [list [get_full_name [lindex $sources 0]] $mean]
  }
}
set latest [tcl::mathfunc::max 0 {*}[lmap {clock entry} $means {lindex $entry 1}]]
dict for {clock entry} $means {
  pad_root $clock [tree_root [lindex $entry 0]] [list mean_clock_arrival $clock slow] $latest
}

# Clock arrival at a pin in one scene, midway between early and late, or nothing where the
# named clock does not reach the pin
proc pin_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrival_of {pin clock scene} {
  set time [pin_arrival $pin $clock $scene]
  if {$time eq ""} {
    utl::error FLW 984 "no arrival of $clock at $pin in scene $scene"
  }
  return $time
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [$inst findITerm rx_clk] != "NULL" && [$inst findITerm core_clk] != "NULL" ? $inst : [continue]}
}]

# Partition core pins against the top flops
# A partition's port registers stand its own insertion behind its core_clk pin, which its
# views give as the clock tree path of that pin. Each pin is moved up the tree, or delayed,
# until those registers fall midway between the earliest and latest top flops that they
# talk to, at the slow and the fast corner alike. A move is one buffer stage, about 20 ps at
# SS, and the placement estimate of the offset was up to 20 ps off the extracted one, so a
# pin within 20 ps of the middle stays where the tree builder put it.
proc quoted_after {text marker from} {
  set at [string first $marker $text $from]
  if {$at < 0} {
    return ""
  }
  set first [expr {$at + [string length $marker]}]
  string range $text $first [expr {[string first "\"" $text $first] - 1}]
}

proc view_insertion {view pin slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 5}]]
  set body [string range $text $start $end]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $body]
    set rise [string first "cell_rise(" $body $at]
    if {$start < 0 || $at < 0 || $rise < 0} {
      utl::error FLW 985 "$view has no $kind on $pin"
    }
    set template [string range $body [expr {$rise + 10}] [expr {[string first ")" $body $rise] - 1}]]
    set values [split [quoted_after $body "values(\"" $rise] ,]
    set index [split [quoted_after $text "index_1(\"" [string first "lu_table_template($template)" $text]] ,]
    set value [lindex $values end]
    for {set k 0} {$k < [llength $index] - 1} {incr k} {
      set low [lindex $index $k]
      set high [lindex $index [expr {$k + 1}]]
      if {$slew <= $high} {
        set fraction [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values $k] + $fraction * ([lindex $values $k+1] - [lindex $values $k])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name [$pin instance]] [get_full_name $pin]
}

proc partners {partition} {
  upvar registers registers
  set found {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set name [get_full_name [$end instance]]
      if {[dict exists $registers $name]} {
        dict set found [dict get $registers $name] 1
      }
    }
  }
  return [dict keys $found]
}

proc partner_middle {partner_pins scene} {
  set times {}
  foreach pin $partner_pins {
    set time [pin_arrival $pin core_clk $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc port_offset {partition middle scene} {
  set view $::env(REPO_DIR)/build/gbx_port/gbx_port_$scene.lib
  set slew [get_property [get_pins $partition/core_clk] slew_max_rise]
  expr {[arrival_of $partition/core_clk core_clk $scene] + [view_insertion $view core_clk $slew] - $middle}
}

proc worst_offset {partition middles} {
  set offsets [lmap scene {slow fast} {port_offset $partition [dict get $middles $scene] $scene}]
  list [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] {*}$offsets
}

if {[info exists ::env(PARTITION_CORE_ALIGN)]} {
  foreach inst $partitions {
    set name [$inst getName]
    set partner_pins [lsearch -all -inline -not [partners $name] "$name/*"]
    set middles {}
    foreach scene {slow fast} {
      dict set middles $scene [partner_middle $partner_pins $scene]
      if {[dict get $middles $scene] eq ""} {
        utl::error FLW 989 "$name talks to no top flop on core_clk"
      }
    }
    set core_pin [$inst findITerm core_clk]
    set before [worst_offset $name $middles]
    set best $before
    set moves 0
    while {[lindex $best 1] > 20.0 && $moves < 3} {
      set net [$core_pin getNet]
      set driver [driver_of $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      $core_pin disconnect
      $core_pin connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      set trial [worst_offset $name $middles]
      if {[lindex $trial 0] >= [lindex $best 0]} {
        $core_pin disconnect
        $core_pin connect $net
        estimate_parasitics -placement
        break
      }
      set best $trial
      incr moves
    }
    set delays 0
    while {[lindex $best 1] < -20.0 && $delays < 4} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/core_clk] \
        -buffer_name ${name}_core_delay -net_name ${name}_core_delay
      estimate_parasitics -placement
      set best [worst_offset $name $middles]
      incr delays
    }
    utl::info FLW 986 [format "%s: port registers %+.1f ps (slow) and %+.1f ps (fast) from the middle of %d top flops, then %+.1f and %+.1f after %d moves up and %d delays" \
      $name [lindex $before 1] [lindex $before 2] [llength $partner_pins] [lindex $best 1] [lindex $best 2] $moves $delays]
  }
}

# Test clock into the rx muxes
# In shift mode the test clock reaches a partition's core pin through the core tree and its
# rx pin through the rx clock mux. The mux's test input is taken from the core tree on the
# branch to that partition's core pin, so that both pins follow one branch and their gap,
# the mux and some wire against a few tree buffers, tracks across corners. The gap must stay
# within the partition's budget of 40 ps either way, and of the taps up the branch the one
# with the smallest gap at either corner is kept. A tap is always the output of a tree
# buffer: on the clock mux's own output the four wires to the strip slowed the whole core
# tree by 160 ps. The ECO stage checks the gap again on the extracted wires.
proc shift_gap {name scene} {
  expr {[arrival_of $name/rx_clk shift_probe $scene] - [arrival_of $name/core_clk shift_probe $scene]}
}

proc worst_gap {name} {
  set gaps [lmap scene {slow fast} {shift_gap $name $scene}]
  list [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]] {*}$gaps
}

if {[info exists ::env(TEST_CLOCK_PORT)]} {
  set test_port [get_ports $::env(TEST_CLOCK_PORT)]
  set test_net [[$block findBTerm $::env(TEST_CLOCK_PORT)] getNet]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis $test_port
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name shift_probe -period 10000 $test_port
  set_propagated_clock [get_clocks shift_probe]

  foreach inst $partitions {
    set name [$inst getName]
    set mux [driver_of [[$inst findITerm rx_clk] getNet]]
    set test_pin ""
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] == $test_net} {
        set test_pin $iterm
      }
    }
    if {$test_pin eq ""} {
      utl::error FLW 987 "[$mux getName] has no input on the test clock"
    }

    set tap [[$inst findITerm core_clk] getNet]
    set best ""
    for {set level 0} {$level < 3 && $tap != "NULL"} {incr level} {
      set driver [driver_of $tap]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      $test_pin disconnect
      $test_pin connect $tap
      estimate_parasitics -placement
      set trial [worst_gap $name]
      if {$best eq "" || [lindex $trial 0] < [lindex $best 0]} {
        set best $trial
        set best_tap $tap
      }
      set driver [driver_of $tap]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set tap [[$driver findITerm A] getNet]
    }
    $test_pin disconnect
    $test_pin connect $best_tap
    estimate_parasitics -placement
    utl::info FLW 974 [format "%s: test clock into %s from %s, rx pin %+.1f ps (slow) and %+.1f ps (fast) from the core pin" \
      $name [$mux getName] [$best_tap getName] [lindex $best 1] [lindex $best 2]]
    if {[lindex $best 0] > 30.0} {
      utl::warn FLW 988 "$name: the test clock gap is within 10 ps of the partition's budget"
    }
  }

  delete_clock [get_clocks shift_probe]
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}

foreach inst $clock_muxes {
  $inst setDoNotTouch 1
}

# Port buffers
# Repair takes some port buffers out, and the scan ports are joined after the ports were
# buffered, so a port can end up wired straight to logic. Each gets a buffer that later
# repair keeps. Clock ports, and the test clock, which is a plain input in this mode but
# feeds every clock mux, get a strong one.
proc port_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}

proc feeds_clock {net} {
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[port_buffered $net] && [$net getSigType] eq "CLOCK"} {
    continue
  }
  if {![port_buffered $net]} {
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set strong [expr {[$net getSigType] eq "CLOCK" || [feeds_clock $net]}]
      set cell [expr {$strong ? "BUFx12f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name port_buffer -net_name port_net
    }
  }
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set_dont_touch [get_cells [[$iterm getInst] getName]]
}

# Scan enable tree
# Design repair leaves nets under case analysis alone, and scan_en is held in both modes, so
# the repair runs once with the hold lifted to keep its branches within the slew limit.
# Routing adds to these long nets after the last repair that would see them, so they keep
# a fifth of the limits in hand.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Input holds first
# At 0.833 ns one repair of every end gave up on the PCS, scan and APB inputs: making room for
# their buffers in the port strip and between the partitions cost setup elsewhere, and each
# pass was taken back. With the registers' own hold checks set aside for a pass, the inputs
# are padded alone, and the full repair follows.
if {[env_var_equals INPUT_HOLD_FIRST 1]} {
  set_false_path -hold -from [all_registers]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -allow_setup_violations
  unset_path_exceptions -hold -from [all_registers]
  estimate_parasitics -placement
}

# Hold repair stops at a fifth of the design in buffers by default. Scan links across gated
# branches and the SRAM inputs need more than that at the top.
repair_timing_helper -max_buffer_percent 40
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_estimate -placement
  source $::env(COMMON_DIR)/shift_hold.tcl
}
detailed_placement
check_placement -verbose

set ::env(STAGE_REPORT) cts
source $::env(COMMON_DIR)/report_stage.tcl
