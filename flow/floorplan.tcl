# Die, core, SRAM rows and keep-outs

source flow/setup.tcl
source flow/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design dunkeld_im
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area as it will be after scan insertion
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core keeps release 1.0's size, 4,385 sites by 780 rows (2,104.8 by
# 2,948.4 um), which the chip has placed. Release 1.0 derived it from 62%
# utilization of its scan-inserted cells and SRAMs at 1.4 times as tall as
# wide, and utilization now follows from the cell area.
set site_width 0.48
set row_height 3.78
set core_width [expr {4385 * $site_width}]
set core_height [expr {780 * $row_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# Die margin for the pins: 21 sites and 3 rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM rows
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

# The one SRAM whose hierarchical name starts with prefix
proc sram {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first $prefix $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs under $prefix"
  }
  return [lindex $found 0]
}

proc place_row {west east y orient} {
  global core_llx core_urx
  foreach inst [list $west $east] x [list $core_llx [expr {$core_urx - [[$east getMaster] getWidth]}]] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set delay_height [[[sram {u_delay_line.g_channel[0].}] getMaster] getHeight]
set small_height [[[sram u_cov_store.] getMaster] getHeight]
# The channel under the north vector row carries the pin wires of both vector
# SRAMs to the gap; at 40 um it overflowed by 16 tracks a gcell, so it gets 100.
# The north delay channels get 80 for their escape wires, the south ones keep
# 60, which routed, since the centre band is the fullest part of the core.
set north_channel [expr {80 * $dbu}]
set south_channel [expr {60 * $dbu}]
set vector_channel [expr {100 * $dbu}]

# North block, pins facing south
set y [expr {$core_ury - $delay_height}]
place_row [sram {u_delay_line.g_channel[0].}] [sram {u_delay_line.g_channel[1].}] $y R0
set y [expr {$y - $north_channel - $delay_height}]
place_row [sram {u_delay_line.g_channel[2].}] [sram {u_delay_line.g_channel[3].}] $y R0
set y [expr {$y - $north_channel - $small_height}]
place_row [sram {u_vector_queue.g_quarter[0].}] [sram {u_vector_queue.g_quarter[1].}] $y R0
set y [expr {$y - $vector_channel - $small_height}]
place_row [sram u_descriptor.] [sram u_cov_store.] $y R0
set north_bottom $y

# South block, mirrored so pins face north
set y $core_lly
place_row [sram {u_delay_line.g_channel[4].}] [sram {u_delay_line.g_channel[5].}] $y MX
set y [expr {$y + $delay_height + $south_channel}]
place_row [sram {u_delay_line.g_channel[6].}] [sram {u_delay_line.g_channel[7].}] $y MX
set y [expr {$y + $delay_height + $south_channel}]
place_row [sram {u_vector_queue.g_quarter[2].}] [sram {u_vector_queue.g_quarter[3].}] $y MX
set south_top [expr {$y + $small_height}]

# Rows stop 4 um short of every SRAM
cut_rows -halo_width_x 4 -halo_width_y 4

# Channels and middle gaps are kept for pin registers and wires
set sram_width [[[sram u_cov_store.] getMaster] getWidth]
set gap_west [expr {$core_llx + $sram_width}]
set gap_east [expr {$core_urx - $sram_width}]
foreach {bottom top} [list $north_bottom $core_ury $core_lly $south_top] {
  set gap [odb::dbBlockage_create $block $gap_west $bottom $gap_east $top]
  $gap setSoft
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_edges([$box yMin]) [$box yMax]
}
set edges [lsort -integer [array names row_edges]]
set tops [lsort -integer -unique [concat {*}[lmap edge $edges {set row_edges($edge)}]]]
foreach top $tops {
  foreach bottom $edges {
    if {$bottom > $top && $bottom - $top <= $vector_channel} {
      foreach {x1 x2} [list $core_llx $gap_west $gap_east $core_urx] {
        set channel [odb::dbBlockage_create $block $x1 $top $x2 $bottom]
        $channel setSoft
      }
    }
  }
}

# Mouth of the north gap. Wires between the north channels and the band leave
# the gap here, and many turn at once under the descriptor or covariance SRAM,
# across the grid's via columns beside each corner, which take most tracks on
# Metal2 to Metal5 at every rail. Cells are kept out of a 150 um square at
# each corner (two strap pitches) and out of the band's top 25 um under the
# mouth, so that those wires find Metal1 and Metal2 free.
set mouth_depth [expr {25 * $dbu}]
set corner_size [expr {150 * $dbu}]
set corner_bottom [expr {$north_bottom - $corner_size}]
foreach {x1 y1 x2 y2} [list \
    [expr {$gap_west - $corner_size}] $corner_bottom $gap_west $north_bottom \
    $gap_west [expr {$north_bottom - $mouth_depth}] $gap_east $north_bottom \
    $gap_east $corner_bottom [expr {$gap_east + $corner_size}] $north_bottom] {
  set mouth [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $mouth setSoft
}

# The rows are flush with the core, so beside each SRAM only the die margin is
# left for vertical wires. The router squeezed nets from the channels through
# it and overflowed there; blocking it sends them down the middle gaps.
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == $core_llx} {
    set x1 [$die xMin]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [$die xMax]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
  }
}

# The router keeps Metal1 0.2 um from an SRAM, which its obstruction allows,
# but the SRAM's own Metal1 is wide at its edge and needs 0.22 um (rule M1.e,
# three markers on r15). A 1 um band of Metal1 blockage rings each SRAM.
set band [expr {1 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  foreach {a b c d} [list \
      [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1 \
      [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}] \
      [expr {$x1 - $band}] $y1 $x1 $y2 \
      $x2 $y1 [expr {$x2 + $band}] $y2] {
    set a [expr {max($a, [$die xMin])}]
    set c [expr {min($c, [$die xMax])}]
    odb::dbObstruction_create $block $metal1 $a $b $c $d
  }
}

# Scan flops replace every flop before any placement
swap_scan_flops

save_stage floorplan
