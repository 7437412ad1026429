# scan_en distribution tree, built once the clock tree has placed the clock
# gates beside their registers

source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/routing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Sinks and the buffers that placement's repair hung between them and the
# port buffer. Any other load would be logic on scan_en, which the tree does
# not serve.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  set port_buffer [$iterm getInst]
}
if {[llength [$port_net getITerms]] != 1 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
  error "scan_tree: scan_en does not end on one port buffer"
}
set trunk [[$port_buffer findITerm X] getNet]
set sinks {}
set old_buffers {}
set old_nets {}
set nets [list [list $trunk 0]]
while {[llength $nets] > 0} {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend old_buffers $inst
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        lappend old_nets $output
        lappend next [list $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      } elseif {$pin eq "SCE" && !$inverted && ([string match sg13g2_sdfrbp* $master] || [string match sg13g2_slgcp* $master])} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      } else {
        error "scan_tree: scan_en reaches $master [$inst getName]/$pin[expr {$inverted ? " inverted" : ""}]"
      }
    }
  }
  set nets $next
}
puts "scan_tree: [llength $sinks] test-enable pins, [llength $old_buffers] buffers and inverters of placement's repair removed"
foreach entry $sinks {
  [lindex $entry 2] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Floorplan regions: the band between the SRAM blocks, and the channels
# between SRAM rows on each side of the middle gaps
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [tcl::mathfunc::max {*}[lmap box $srams {expr {[$box yMax] < $middle_y ? [$box yMax] : [$core yMin]}}]]
set band_top [tcl::mathfunc::min {*}[lmap box $srams {expr {[$box yMin] > $middle_y ? [$box yMin] : [$core yMax]}}]]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set channel_ys {}
foreach lower $srams {
  foreach upper $srams {
    set space [expr {[$upper yMin] - [$lower yMax]}]
    if {[$upper xMin] == [$lower xMin] && $space > 0 && $space <= 100 * $dbu} {
      lappend channel_ys [expr {([$upper yMin] + [$lower yMax]) / 2}]
    }
  }
}
set channel_ys [lsort -integer -unique $channel_ys]

# Each sink goes to a quarter of the band, or to the nearest channel on its
# side in the SRAM blocks
foreach entry $sinks {
  lassign $entry x y iterm
  set side [expr {$x < $middle_x ? "west" : "east"}]
  if {$y >= $band_bottom && $y <= $band_top} {
    set region "band_[expr {$y < $band_middle ? "south" : "north"}]_$side"
  } else {
    set best ""
    foreach channel $channel_ys {
      if {$best eq "" || abs($channel - $y) < abs($best - $y)} {
        set best $channel
      }
    }
    set block_name [expr {$y < $middle_y ? "south" : "north"}]
    set region "channel_${block_name}_[lsearch $channel_ys $best]_$side"
  }
  dict lappend regions $region $entry
}

# Cells of the tree, named by level from the root
set tree_cells {}
proc tree_buffer {level master x y} {
  global block db tree_cells core
  set name "scan_en_tree_${level}_[llength $tree_cells]"
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  lappend tree_cells $inst
  return $inst
}

# A child hangs on its parent's net, through repeaters every 500 um along a
# route that first runs north or south from the parent
proc join_tree {parent child} {
  global dbu
  lassign [$parent getLocation] x1 y1
  lassign [$child getLocation] x2 y2
  set vertical [expr {abs($y2 - $y1)}]
  set length [expr {$vertical + abs($x2 - $x1)}]
  set repeaters [expr {$length / (500 * $dbu)}]
  set net [[$parent findITerm X] getNet]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$length * $index / ($repeaters + 1)}]
    if {$along <= $vertical} {
      set point [list $x1 [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]]
    } else {
      set point [list [expr {$x1 + ($x2 > $x1 ? $along - $vertical : $vertical - $along)}] $y2]
    }
    set repeater [tree_buffer r sg13g2_buf_8 {*}$point]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  [$child findITerm A] connect $net
}

proc centre {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 0]
    incr sy [lindex $entry 1]
  }
  return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}

# Groups of about equal size by halving along the longer side
proc split_groups {entries parts} {
  if {$parts <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $entries]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $entries] * $first / $parts}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Below a buffer: its pins directly when eight or fewer, otherwise up to
# eight groups with a buffer each, so that every level fills its fanout.
# Buffers that drive pins are the smallest, those above them larger.
proc fan_out {buffer entries level} {
  set net [[$buffer findITerm X] getNet]
  if {[llength $entries] <= 8} {
    foreach entry $entries {
      [lindex $entry 2] connect $net
    }
    return
  }
  set levels [expr {int(ceil(log([llength $entries]) / log(8) - 1e-9))}]
  set parts [expr {int(ceil(double([llength $entries]) / pow(8, $levels - 1)))}]
  set master [dict get {1 sg13g2_buf_2 2 sg13g2_buf_4 3 sg13g2_buf_8} [expr {min($levels - 1, 3)}]]
  foreach group [split_groups $entries $parts] {
    set child [tree_buffer $level $master {*}[centre $group]]
    join_tree $buffer $child
    fan_out $child $group [expr {$level + 1}]
  }
}

# The port buffer drives the root at the band's south edge above the pin.
# The root feeds a buffer for each band quarter and a head for each SRAM
# block in the middle of its gap, which feeds a buffer for each channel.
$port_buffer swapMaster [$db findMaster sg13g2_buf_8]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [$pin_box xCenter]
set root [tree_buffer 1 sg13g2_buf_16 $pin_x [expr {$band_bottom + 20 * $dbu}]]
join_tree $port_buffer $root
foreach region [lsort [lsearch -all -inline [dict keys $regions] band_*]] {
  set entries [dict get $regions $region]
  set buffer [tree_buffer 2 sg13g2_buf_16 {*}[centre $entries]]
  join_tree $root $buffer
  fan_out $buffer $entries 3
  puts [format "scan_tree: %-22s %5d pins" $region [llength $entries]]
}
foreach block_name {south north} {
  set members [lsort [lsearch -all -inline [dict keys $regions] channel_${block_name}_*]]
  if {[llength $members] == 0} continue
  set gap_y [expr {$block_name eq "south" ? ([$core yMin] + $band_bottom) / 2 : ($band_top + [$core yMax]) / 2}]
  set head [tree_buffer 2 sg13g2_buf_16 $pin_x $gap_y]
  join_tree $root $head
  foreach region $members {
    set entries [dict get $regions $region]
    set buffer [tree_buffer 3 sg13g2_buf_8 {*}[centre $entries]]
    join_tree $head $buffer
    fan_out $buffer $entries 4
    puts [format "scan_tree: %-22s %5d pins" $region [llength $entries]]
  }
}

# Stages from the port buffer to each pin
set stages {}
foreach entry $sinks {
  set count 0
  set net [[lindex $entry 2] getNet]
  while {$net ne $trunk} {
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
    incr count
  }
  lappend stages $count
}
puts "scan_tree: [llength $tree_cells] buffers, [llength [lsearch -all [lmap cell $tree_cells {$cell getName}] scan_en_tree_r_*]] of them repeaters,\
  [tcl::mathfunc::min {*}$stages] to [tcl::mathfunc::max {*}$stages] stages from the port buffer to a pin"

detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The tree is timed in the shift constraints with scan_en freed, since the
# flow's constraints hold its paths false
unset_path_exceptions -from [get_ports {scan_en scan_mode rst_n}]
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]

# Each driver of the tree takes the smallest buffer that gives its loads
# 0.3 ns of transition or less at the slow corner. Sized by level alone,
# leaves whose group spread far (built before the clock tree moved the gates)
# reached 1.35 ns once routed, over the 1.2 ns limit (r27 trial).
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_aim 0.3
for {set pass 1} {$pass <= 6} {incr pass} {
  set resized 0
  foreach inst [concat [list $port_buffer] $tree_cells] {
    set worst 0.0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$worst > $slew_aim && $size >= 0 && $size < [llength $sizes] - 1} {
      $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "scan_tree: sizing pass $pass, $resized buffers upsized"
  if {$resized == 0} break
  detailed_placement
  estimate_parasitics -placement
}
# The tree stays as built: later repairs would split and resize it for
# timing that no mode has, since both hold scan_en constant
$port_buffer setDoNotTouch 1
$trunk setDoNotTouch 1
foreach inst $tree_cells {
  [[$inst findITerm X] getNet] setDoNotTouch 1
  $inst setDoNotTouch 1
}

set sized {}
foreach inst $tree_cells {
  dict incr sized [[$inst getMaster] getName]
}
puts "scan_tree: buffers by size $sized"

# Arrival at the test enables from scan_en's own edge at the port
set latest 0.0
set earliest 1e9
set slowest 0.0
set timed 0
foreach entry $sinks {
  set iterm [lindex $entry 2]
  set pin [get_pins "[[$iterm getInst] getName]/SCE"]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double $time] || abs($time) > 1e6} continue
  incr timed
  set latest [expr {max($latest, $time)}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts [format "scan_tree: arrival at %d of %d test enables earliest %.3f ns (fast corner), latest %.3f ns (slow corner), transition %.3f ns at most, placement estimate" \
  $timed [llength $sinks] $earliest $latest $slowest]

check_placement
save_stage scan_tree
