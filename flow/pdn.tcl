# Power grid: Metal1 rails, Metal5 east-west, TopMetal1 north-south as the block's pins

source flow/setup.tcl
load_stage pins

# Supply nets, SRAM array and periphery supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# The offset keeps every strap pair at least 34 um from the edges of the
# middle gaps, where the channels' wires turn. At 13.6 (r16) a pair stood at
# each mouth, and its via stacks to the rails took 9 of 23 vertical tracks a
# gcell there.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 67.5
# Two cuts a level: a stack carries some 15 uA, and five took nine vertical
# tracks a gcell at every strap pair
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grids. The supply pins are Metal4 columns, and VDDARRAY! covers only
# the array part of the macro (the upper 19 um of a 64x64), so the straps run
# every 10 um to cross both the periphery's VDD! and the array's VDDARRAY!.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 4.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -spacing 1.8 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Core Metal5 straps go in a second pass. Built with the rails, they leave
# the rails near each strap without vias and channel repair stops (PDN-0179).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails_grid -existing
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width 1.6 -spacing 2.18 -pitch 37.8 -offset 19.09
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}
pdngen

# Inside the channels and gaps that the floorplan keeps for wires, rail
# stacks stand only on every second strap pair, on none within 100 um of a
# gap's edge, and in the channels on none within 350 um of it. Each stack
# from Metal1 to TopMetal1 takes a track on every layer at every rail:
# r16's global route overflowed at exactly these columns in the south
# channel under delay line 6 and in the north vector channel, and r17 and
# r18 still at the pairs nearest the mouths, where the channels' wires
# gather. A rail there is fed from both ends of a span of up to 605 um,
# which put r20's worst static drop in the channels: 6.4 mV at the workload
# against 1.4 mV on r16, within the 2% limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept_areas {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend kept_areas [$blockage getBBox]
  }
}
set pitch [expr {round(75.6 * $dbu)}]
set first_column [expr {[[$block getCoreArea] xMin] + round(67.5 * $dbu)}]
set edge_reach [expr {round(100 * $dbu)}]
set channel_reach [expr {round(350 * $dbu)}]
set sram_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set gap_west [tcl::mathfunc::max {*}[lmap x $sram_xs {expr {$x < $core_middle ? $x : 0}}]]
set gap_east [tcl::mathfunc::min {*}[lmap x $sram_xs {expr {$x > $core_middle ? $x : 1 << 40}}]]
set removed 0
foreach net_name {VDD VSS} {
  set boxes [concat {*}[lmap swire [[$block findNet $net_name] getSWires] {$swire getWires}]]

  # Stacks to drop, by their centre
  set dropped [dict create]
  foreach box $boxes {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || $via eq "" || ![regexp {^via[1-5]_[2-6]_[0-9]+_440_} [$via getName]]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_gap [expr {$x > $gap_west && $x < $gap_east}]
    set reach [expr {$in_gap ? $edge_reach : $channel_reach}]
    set near_edge [expr {min(abs($x - $gap_west), abs($x - $gap_east)) < $reach}]
    if {!$near_edge && [expr {(($x - $first_column) / $pitch) % 2}] == 1} continue
    foreach area $kept_areas {
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        dict set dropped "$x $y" 1
        break
      }
    }
  }

  # Their cuts, and the small metal patches that the grid adds to them
  set reach_x [expr {round(1.5 * $dbu)}]
  set reach_y [expr {round(0.8 * $dbu)}]
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq "" || ![regexp {^via[1-5]_[2-6]_[0-9]+_440_} [$via getName]]} continue
      if {![dict exists $dropped "$x $y"]} continue
    } else {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
      if {[$box getDX] > 3 * $dbu || [$box getDY] > 1.5 * $dbu} continue
      set near 0
      dict for {centre unused} $dropped {
        lassign $centre cx cy
        if {abs($cx - $x) <= $reach_x && abs($cy - $y) <= $reach_y} {
          set near 1
          break
        }
      }
      if {!$near} continue
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "pdn: $removed rail vias removed in channels and gaps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
