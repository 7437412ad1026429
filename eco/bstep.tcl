# One round of the B-step ECO on a routed database. The first round mends
# the A-step under the functional constraints, the second what the new
# routes left over limits, and the third hold that only scan shift has. A
# round copies its input where nothing is left to mend.

source eco/bstep_setup.tcl
read_db $::env(BSTEP_INPUT)
read_corner_parasitics $::env(BSTEP_SPEF)
source flow/routing.tcl
set round $::env(BSTEP_ROUND)
set mode $::env(BSTEP_MODE)

# In function, scan_en and scan_mode are freed as the A-step flow frees them,
# so that repair sees the slew of their nets, and scan paths are then timed at
# the core clock too. The path from rst_n through the synchronizer's bypass
# exists in shift alone, which is read as sign-off reads it.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/func_b.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -from [get_ports {scan_en scan_mode rst_n}]
} else {
  read_sdc constraints/${mode}_b.sdc
}
set_propagated_clock [all_clocks]

# The ECO mends transition to 0.75 ns, 50 ps inside the B-step's 0.8 ns
# limit: its extraction and sign-off's do not rank the pins alike, and on
# r20 an ECO that mended to the limit itself left sign-off's worst pin at
# 0.792 ns. The constraints' limit stays 0.8 ns; this one is only tighter.
set transition_aim 0.75
set_max_transition $transition_aim [current_design]

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set_dont_use $dont_use
keep_port_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The clock tree stays as it is: its nets and the cells that drive them
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}

# Hold is mended to 10 ps over the 60 ps uncertainty, which covers the
# difference to sign-off's extraction at the fast corner
set hold_margin 0.01
report_bstep_timing round${round}_before $mode
if {[sta::max_slew_violation_count] == 0 && [worst_slack -min] >= $hold_margin && [worst_slack -max] >= 0} {
  puts "bstep round $round: nothing to mend"
  file copy -force $::env(BSTEP_INPUT) $::env(BSTEP_OUTPUT)
  file mtime $::env(BSTEP_OUTPUT) [clock seconds]
  exit
}

# Cells of the input, by name: master, location, orientation and status
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts [format "bstep round %d: %d instances without fill, %d clock tree cells" $round [dict size $start] $clock_cells]

# Room along the rows, so that a cell is resized only where it fits in
# place. A resized cell that has to move far leaves long wires behind it: in
# a first trial on r16 one pin register went 95 um from its SRAM and its
# input slew rose to 4 ns.
set bin [expr {20 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set extent($inst) [list [$box xMin] [$box xMax]]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
    lappend row_cells([$box yMin],$column) $inst
  }
}

# Claims the span that a cell of the given width needs around its place, or
# returns 0 where its row segment has no such room
proc claim_room {inst width} {
  global row_spans row_cells extent bin
  set box [$inst getBBox]
  set y [$box yMin]
  lassign $extent($inst) low high
  set first [expr {($low - $width) / $bin}]
  set last [expr {($high + $width) / $bin}]
  set left [expr {$first * $bin}]
  set right [expr {($last + 1) * $bin}]
  set inside 0
  foreach span $row_spans($y) {
    lassign $span start end
    if {$start <= $low && $high <= $end} {
      set left [expr {max($left, $start)}]
      set right [expr {min($right, $end)}]
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  for {set column $first} {$column <= $last} {incr column} {
    if {![info exists row_cells($y,$column)]} continue
    foreach other $row_cells($y,$column) {
      if {$other eq $inst} continue
      lassign $extent($other) other_low other_high
      if {$other_high <= $low} {
        set left [expr {max($left, $other_high)}]
      } elseif {$other_low >= $high} {
        set right [expr {min($right, $other_low)}]
      }
    }
  }
  if {$right - $left < $width} {
    return 0
  }
  set start [expr {min($low, $right - $width)}]
  set extent($inst) [list $start [expr {$start + $width}]]
  return 1
}

global_route -start_incremental

# Pins over a transition limit at either corner
proc slew_violators {} {
  set report $::env(BSTEP_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators -no_line_splits > $report
  set pins {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] transition violations from $report, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Worst slew over a net's pins, against the slew aimed for
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Larger drives of a cell's own family, smallest first
proc larger_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name -> size] || $size <= $drive} continue
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes [list $size $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

# Transition by resizing: each driver of a net over its limit takes the
# smallest larger drive of its family that brings every pin of the net under
# the aim. A driver that no size mends keeps its cell and is left to buffering.
# The aim keeps 2% of the ECO's transition aim in hand for the new wires.
set slew_aim [expr {0.98 * $transition_aim}]
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
  }
  set outcomes [dict create resized 0 frozen 0 "no larger size" 0 "no room" 0 "no size enough" 0]
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      dict incr outcomes frozen
      continue
    }
    set master [[$inst getMaster] getName]
    set sizes [larger_sizes $master]
    set outcome [expr {[llength $sizes] ? "no size enough" : "no larger size"}]
    foreach size $sizes {
      set width [[[ord::get_db] findMaster $size] getWidth]
      if {![claim_room $inst $width]} {
        set outcome "no room"
        break
      }
      replace_cell [get_cells $name] $size
      if {[net_slew $net] <= $slew_aim} {
        set outcome resized
        break
      }
    }
    if {$outcome ne "resized"} {
      replace_cell [get_cells $name] $master
      set box [$inst getBBox]
      set extent($inst) [list [$box xMin] [$box xMax]]
    }
    dict incr outcomes $outcome
  }
  puts "bstep round $round: resize pass $pass, [dict size $drivers] drivers: [join [lmap {key count} $outcomes {format "%d %s" $count $key}] ", "]"
}
report_bstep_timing round${round}_resized $mode

# Buffering where no size reached the limit
repair_design -slew_margin 2
report_bstep_timing round${round}_buffered $mode

# Hold at the B-step's 60 ps on both corners, with a delay cell in front of
# each endpoint that misses
set hold_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [$path pin]]
  }
  if {[llength $endpoints] == 0} break
  foreach endpoint [lsort -unique $endpoints] {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      puts "bstep round $round: hold at port $endpoint left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 0.3} {
      puts "bstep round $round: hold at $endpoint left, setup slack [format %.3f $setup] ns"
      continue
    }
    lassign [[$block findITerm $endpoint] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_bstep -net_name hold_bstep_net
    incr hold_cells
  }
}
puts "bstep round $round: $hold_cells hold delay cells"
report_bstep_timing round${round}_hold $mode

# Setup in both corners, by sizing and buffering in place
if {[worst_slack -max] < 0} {
  repair_setup_in_place 0
  report_bstep_timing round${round}_setup $mode
}

# Cells kept from the input are locked while new and resized cells are
# legalized, so only these move. Repair can shift a neighbour to make room,
# also for a size it takes back, so kept cells return to their place first.
set changed {}
set locked {}
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    lassign [dict get $start $name] master x y orient status
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
puts "bstep round $round: $returned kept cells returned to their place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 4]
  }
}
check_placement

# Cells added, resized and moved in this round. A moved cell is one of the
# input whose location or orientation changed, resized or not.
set added 0
set resized 0
set moved 0
set moved_resized 0
set reroute [dict create]
set moves [open $::env(BSTEP_DIR)/eco${round}_moved.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master x y orient status
    set resize [expr {$master ne [[$inst getMaster] getName]}]
    lassign [$inst getLocation] new_x new_y
    set move [expr {[list $x $y $orient] ne [list $new_x $new_y [$inst getOrient]]}]
    incr resized $resize
    if {$move} {
      incr moved
      incr moved_resized $resize
      puts $moves [format "%s %s to %s, moved by %.2f %.2f um, %s to %s" $name $master [[$inst getMaster] getName] \
        [expr {double($new_x - $x) / $dbu}] [expr {double($new_y - $y) / $dbu}] $orient [$inst getOrient]]
    }
    if {!$resize && !$move} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
close $moves
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Every net whose pins changed or moved is routed again
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(BSTEP_DIR)/eco${round}_congestion.rpt

# Nets that detailed routing wires again, also those whose wires a repair took
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unwired
  }
}

filler_placement $fillers
global_connect
check_placement
detailed_route -output_drc $::env(BSTEP_DIR)/eco${round}_drc.rpt -verbose 1

set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $::env(BSTEP_DIR)/eco${round}_drc.rpt -verbose 1
  check_antennas
}

puts [format "bstep round %d: %d added, %d resized, %d moved (%d of them resized), %d removed" \
  $round $added $resized $moved $moved_resized $removed]
puts [format "bstep round %d: %d nets with changed or moved pins, %d nets without wires before detailed routing" \
  $round [dict size $reroute] $unwired]

write_db $::env(BSTEP_OUTPUT)
