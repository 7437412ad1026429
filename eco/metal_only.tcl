# Metal-only change on the routed B-step database, made from spare cells

source eco/bstep_setup.tcl
read_db $::env(METAL_ECO_INPUT)
source flow/routing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $::env(METAL_ECO_DIR)
set move_cell [expr {[info exists ::env(METAL_ECO_MOVE)] && $::env(METAL_ECO_MOVE) eq "1"}]

# The wire of a net as its encoded opcodes and data, so that any change of
# a segment, via, layer or patch shows
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set words {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Wires and cells before the change
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set wires_before [$net getName] [wire_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
puts [format "metal-eco: %d nets and %d cells before the change" [dict size $wires_before] [dict size $cells_before]]

# The changed net is the D input of the register that drives
# u_detector.d_post[0], the low bit of the detector's post-burst dilation.
# It loads from its staged copy at a chirp's first position, so its path has
# setup slack to spare (the rehearsal's run record gives it).
set register_output {u_detector.d_post[0]}
set output_net [$block findNet $register_output]
if {$output_net eq "NULL"} {
  error "no net $register_output"
}
set register ""
foreach iterm [$output_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set register [$iterm getInst]
  }
}
if {$register eq "" || ![[$register getMaster] isSequential]} {
  error "no register drives $register_output"
}
set load [$register findITerm D]
set net [$load getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq ""} {
  error "no cell drives [$net getName]"
}
lassign [$load getAvgXY] found load_x load_y
puts [format "metal-eco: net %s from %s/%s to %s/D at (%.2f, %.2f) um, %d loads" [$net getName] \
  [[$driver getInst] getName] [[$driver getMTerm] getName] [$register getName] \
  [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}] [llength [$net getITerms]]]

# Spare inverters by cluster. An inverter is free while its input is on a
# tie net of its cluster and its output is open.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_inv_[0-9]+$} [$inst getName] -> cluster]} continue
  set input [$inst findITerm A]
  set input_net [$input getNet]
  if {$input_net eq "NULL" || ![string match ${cluster}_lo_* [$input_net getName]]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  dict lappend clusters $cluster $inst
}

# Nearest cluster to the load with two free inverters, by the distance to
# the middle of the pair
set best ""
foreach {cluster inverters} $clusters {
  if {[llength $inverters] < 2} continue
  set inverters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inverters]
  lassign $inverters first second
  set x [expr {([[$first getBBox] xCenter] + [[$second getBBox] xCenter]) / 2}]
  set y [expr {([[$first getBBox] yCenter] + [[$second getBBox] yCenter]) / 2}]
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $cluster $first $second]
  }
}
if {$best eq ""} {
  error "no cluster with two free spare inverters"
}
lassign $best distance cluster first second
set tie_net [[$first findITerm A] getNet]
puts [format "metal-eco: spares %s and %s of cluster %s, %.1f um from the load" \
  [$first getName] [$second getName] $cluster [expr {double($distance) / $dbu}]]

global_route -start_incremental

# Buffer pair: driver to the first inverter, first to second, second to the
# load. The spares and their tie nets are dont_touch, which odb honours on
# connect and disconnect, so the flag is lifted for the edit and set again
# after it.
foreach object [list $first $second $tie_net] {
  $object setDoNotTouch 0
}
set inner_net [odb::dbNet_create $block metal_eco_inner]
set outer_net [odb::dbNet_create $block metal_eco_outer]
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$load disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $inner_net
[$second findITerm A] connect $inner_net
[$second findITerm Y] connect $outer_net
$load connect $outer_net
foreach object [list $first $second $tie_net] {
  $object setDoNotTouch 1
}
set touched [list $net $tie_net $inner_net $outer_net]

# Failing rehearsal only: the ordinary cell nearest the load that has a
# fill cell of two to four sites on its right trades places with it, so that
# it moves by the fill's width and stays legal. Its nets are routed again.
set moved_cells {}
if {$move_cell} {
  set fills [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set fills [$box xMin],[$box yMin] $inst
  }
  set candidate ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [string match sg13g2_fill_* [$master getName]]} continue
    set box [$inst getBBox]
    set key [$box xMax],[$box yMin]
    if {![dict exists $fills $key]} continue
    set fill [dict get $fills $key]
    set sites [expr {[[$fill getMaster] getWidth] / round(0.48 * $dbu)}]
    if {[$fill getOrient] ne [$inst getOrient] || $sites < 2 || $sites > 4} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set cell_distance [expr {abs([$box xCenter] - $load_x) + abs([$box yCenter] - $load_y)}]
    if {$candidate eq "" || $cell_distance < [lindex $candidate 0]} {
      set candidate [list $cell_distance $inst $fill]
    }
  }
  if {$candidate eq ""} {
    error "no ordinary cell beside a fill cell to move"
  }
  lassign $candidate cell_distance inst fill
  lassign [$inst getLocation] x y
  set width [[$fill getMaster] getWidth]
  $fill setLocation $x $y
  $inst setLocation [expr {$x + $width}] $y
  lappend moved_cells [$inst getName] [$fill getName]
  foreach iterm [$inst getITerms] {
    set cell_net [$iterm getNet]
    if {$cell_net ne "NULL" && ![$cell_net isSpecial] && [$cell_net getSigType] ni {POWER GROUND} && $cell_net ni $touched} {
      lappend touched $cell_net
    }
  }
  puts [format "metal-eco: moved %s (%s) by %.2f um into the place of %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($width) / $dbu}] [$fill getName]]
  check_placement
}

# Only the touched nets lose their wires and are routed again. Antennas are
# checked, not cured, since a cure could add a diode.
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
route_without_antenna_cure -output_drc $output_dir/route_drc.rpt -verbose 1
set antennas [check_antennas]

# Every other net keeps its wire exactly
set touched_names [lmap touched_net $touched {$touched_net getName}]
set unchanged 0
set changed {}
foreach other [$block getNets] {
  if {[$other isSpecial]} continue
  set name [$other getName]
  if {$name in $touched_names} continue
  if {![dict exists $wires_before $name]} {
    lappend changed "$name (new)"
  } elseif {[wire_signature $other] ne [dict get $wires_before $name]} {
    lappend changed $name
  } else {
    incr unchanged
  }
}
foreach name [dict keys $wires_before] {
  if {[$block findNet $name] eq "NULL"} {
    lappend changed "$name (removed)"
  }
}

# Every cell keeps its master and place, but those moved on purpose
set cells_moved 0
set cells_changed 0
set cell_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr cells_changed
    lappend cell_faults "$name added"
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} {
    incr cells_changed
    lappend cell_faults "$name resized"
  }
  if {[lrange $before 1 end] ne [lrange [cell_state $inst] 1 end]} {
    incr cells_moved
    if {$name ni $moved_cells} {
      lappend cell_faults "$name moved"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  incr cells_changed
  lappend cell_faults "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}

# Routing left clean: an empty marker report and no unrouted net. A report
# that is missing, or holds lines of another form, counts as a marker.
set markers 1
if {[file exists $output_dir/route_drc.rpt]} {
  set handle [open $output_dir/route_drc.rpt]
  set report [string trim [read $handle]]
  close $handle
  set markers [llength [regexp -all -inline -line {^\s*violation type:} $report]]
  if {$report ne "" && $markers == 0} {
    set markers 1
  }
}
set unrouted {}
foreach touched_net $touched {
  if {[$touched_net getWire] eq "NULL"} {
    lappend unrouted [$touched_net getName]
  }
}

puts [format "metal-eco: nets rerouted %d (%s), cells changed %d, cells moved %d, other nets' wires unchanged %d of %d" \
  [llength $touched] [join $touched_names ", "] $cells_changed $cells_moved $unchanged [expr {$unchanged + [llength $changed]}]]
puts [format "metal-eco: router markers %d, antenna violations %d, touched nets without wire %d" \
  $markers $antennas [llength $unrouted]]

# The move run is meant to fail sign-off's frozen check, and the router can
# shift a neighbour's wire to make way for the moved cell's nets. There the
# changed wires are listed and the layout is still written.
if {$move_cell && [llength $changed]} {
  puts "metal-eco: move run, [llength $changed] other nets changed their wires: [join [lrange $changed 0 9] {, }]"
  set changed {}
}
set faults {}
if {[llength $changed]} {
  lappend faults "[llength $changed] other nets changed their wires, such as [join [lrange $changed 0 9] {, }]"
}
if {[llength $cell_faults]} {
  lappend faults "cells changed: [join [lrange $cell_faults 0 9] {, }]"
}
if {$cells_moved != [llength $moved_cells]} {
  lappend faults "$cells_moved cells moved, [llength $moved_cells] meant to"
}
if {$markers || $antennas || [llength $unrouted]} {
  lappend faults "routing not clean"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "metal-eco: FAIL $fault"
  }
  exit 1
}

write_db $output_dir/metal_eco.odb
file mkdir $output_dir/final
write_def $output_dir/final/dunkeld_im.def
write_verilog $output_dir/final/dunkeld_im.v
