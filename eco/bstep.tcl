# B-step ECO on the routed A-step database

source eco/bstep_setup.tcl
read_db $::env(BSTEP_INPUT)
read_corner_parasitics $::env(BSTEP_DIR)/astep
source flow/routing.tcl

# The layout as read, for the frozen check
write_def $::env(BSTEP_DIR)/astep.def

# The functional constraints of the B-step, with scan_en and scan_mode freed
# as the A-step flow frees them, so that repair sees the slew of their nets.
# Scan paths are then timed at the core clock too, which covers hold in shift.
set ::clock_tree_built 1
read_sdc constraints/func_b.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode rst_n}]
set_propagated_clock [all_clocks]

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

# Cells of the A-step, by name: master, origin, orientation and status
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts [format "bstep: A-step %d instances without fill, %d clock tree cells" [dict size $start] $clock_cells]
report_bstep_timing before_repair func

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
# The aim keeps 5% of the 0.8 ns limit in hand for the new wires.
set slew_aim 0.76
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
  puts "bstep: resize pass $pass, [dict size $drivers] drivers: [join [lmap {key count} $outcomes {format "%d %s" $count $key}] ", "]"
}
report_bstep_timing resized func

# Buffering where no size reached the limit
repair_design -slew_margin 5
report_bstep_timing buffered func

# Hold at the B-step's 60 ps on both corners, with a delay cell in front of
# each endpoint that misses. The 10 ps margin covers the difference to
# sign-off's extraction at the fast corner.
set hold_margin 0.01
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
      puts "bstep: hold at port $endpoint left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 0.3} {
      puts "bstep: hold at $endpoint left, setup slack [format %.3f $setup] ns"
      continue
    }
    lassign [[$block findITerm $endpoint] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_bstep -net_name hold_bstep_net
    incr hold_cells
  }
}
puts "bstep: $hold_cells hold delay cells"
report_bstep_timing hold func

# Setup in both corners, by sizing and buffering in place
if {[worst_slack -max] < 0} {
  repair_setup_in_place 0
  report_bstep_timing setup func
}

# Cells kept from the A-step are locked while new and resized cells are
# legalized, so only these move. Repair can shift a neighbour to make room,
# also for a size it takes back, so kept cells return to their A-step place
# first.
set changed {}
set locked {}
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    lassign [dict get $start $name] master x y orient status
    if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setOrigin $x $y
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
puts "bstep: $returned kept cells returned to their A-step place"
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

# Cells added, resized and moved against the A-step. A moved cell is one
# of the A-step whose origin or orientation changed, resized or not.
set added 0
set resized 0
set moved 0
set moved_resized 0
set reroute [dict create]
set moves [open $::env(BSTEP_DIR)/eco_moved.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master x y orient status
    set resize [expr {$master ne [[$inst getMaster] getName]}]
    lassign [$inst getOrigin] new_x new_y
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
global_route -end_incremental -congestion_report_file $::env(BSTEP_DIR)/eco_congestion.rpt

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
detailed_route -output_drc $::env(BSTEP_DIR)/eco_drc.rpt -verbose 1

set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $::env(BSTEP_DIR)/eco_drc.rpt -verbose 1
  check_antennas
}

# Counts for the ECO report; the limits are 3% and 1% of the A-step's instances
set instances [dict size $start]
set report [open $::env(BSTEP_DIR)/eco_counts.txt w]
puts $report [format "bstep counts: A-step %d instances without fill" $instances]
puts $report [format "bstep counts: %d added, %d resized, %d together (%.2f%% of the A-step, limit 3%%)" \
  $added $resized [expr {$added + $resized}] [expr {100.0 * ($added + $resized) / $instances}]]
puts $report [format "bstep counts: %d moved, %d of them resized (%.2f%% of the A-step, limit 1%%), %d removed" \
  $moved $moved_resized [expr {100.0 * $moved / $instances}] $removed]
puts $report [format "bstep counts: %d nets with changed or moved pins, %d nets without wires before detailed routing" \
  [dict size $reroute] $unwired]
close $report

write_db $::env(BSTEP_DIR)/eco.odb
