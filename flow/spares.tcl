# Spare cell clusters for metal-only changes

# Kinds of one cluster by row, bottom row first: name, master, count. Every
# second cluster leaves out the flop row, which takes a third of the area.
set spare_flop_row {{sdff sg13g2_sdfrbp_1 1}}
set spare_rows {
  {{inv sg13g2_inv_2 2} {nand2 sg13g2_nand2_1 2} {nor2 sg13g2_nor2_1 2} {tiehi sg13g2_tiehi 1} {tielo sg13g2_tielo 1}}
  {{and2 sg13g2_and2_1 1} {or2 sg13g2_or2_1 1} {xor2 sg13g2_xor2_1 1} {mux2 sg13g2_mux2_1 1} {tielo sg13g2_tielo 1}}
}

# Every input goes to one of the cluster's three tie nets, eight loads each
set spare_ties {
  lo_0 {sdff_0/CLK sdff_0/D sdff_0/SCD sdff_0/SCE inv_0/A inv_1/A and2_0/A and2_0/B}
  lo_1 {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
  hi {sdff_0/RESET_B or2_0/A or2_0/B xor2_0/A xor2_0/B mux2_0/A0 mux2_0/A1 mux2_0/S}
}
set spare_tie_cells {lo_0 tielo_0 lo_1 tielo_1 hi tiehi_0}

# Rows by their lower edge, as x spans
proc spare_row_spans {block} {
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc spare_inside_rows {spans x1 x2 y row_height rows} {
  for {set index 0} {$index < $rows} {incr index} {
    set inside 0
    foreach span [expr {[dict exists $spans [expr {$y + $index * $row_height}]] ? [dict get $spans [expr {$y + $index * $row_height}]] : {}}] {
      lassign $span left right
      if {$x1 >= $left && $x2 <= $right} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc spare_overlaps {fixed x1 y1 x2 y2} {
  foreach box $fixed {
    lassign $box a b c d
    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
      return 1
    }
  }
  return 0
}

# Clusters at the given centres (dbu); a centre without room nearby is skipped
proc place_spare_clusters {centres} {
  global spare_rows spare_flop_row spare_ties spare_tie_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [expr {round(0.48 * $dbu)}]
  set row_height [expr {round(3.78 * $dbu)}]
  set spans [spare_row_spans $block]

  # Cluster width is that of its widest row
  set width 0
  foreach row [concat [list $spare_flop_row] $spare_rows] {
    set row_width 0
    foreach kind $row {
      lassign $kind name master count
      incr row_width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
    set width [expr {max($width, $row_width)}]
  }

  # Fixed cells and SRAMs, with a site's clearance
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set placed 0
  set skipped {}
  foreach centre $centres {
    lassign $centre label cx cy
    scan $label "spare_%d_%d" column row_index
    set cluster_rows $spare_rows
    if {($column + $row_index) % 2 == 0} {
      set cluster_rows [concat [list $spare_flop_row] $spare_rows]
    }
    set rows [llength $cluster_rows]
    set height [expr {$rows * $row_height}]
    set want_x [expr {[$core xMin] + (($cx - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set want_y [expr {[$core yMin] + (($cy - $height / 2 - [$core yMin]) / $row_height) * $row_height}]

    # Nearest free spot within 40 um sideways and eight rows up or down
    set spot ""
    foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set y [expr {$want_y + $dy * $row_height}]
      for {set step 0} {$step <= 84 && $spot eq ""} {incr step} {
        foreach x [list [expr {$want_x + $step * $site_width}] [expr {$want_x - $step * $site_width}]] {
          if {![spare_inside_rows $spans $x [expr {$x + $width}] $y $row_height $rows]} continue
          if {[spare_overlaps $fixed $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
          set spot [list $x $y]
          break
        }
      }
      if {$spot ne ""} break
    }
    if {$spot eq ""} {
      lappend skipped $label
      continue
    }
    lassign $spot x0 y0
    lappend fixed [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]

    # Cells row by row, left to right
    set cells {}
    set y $y0
    foreach row $cluster_rows {
      set x $x0
      set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
      foreach kind $row {
        lassign $kind name master count
        if {![info exists next($label,$name)]} {
          set next($label,$name) 0
        }
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block [$db findMaster $master] "${label}_${name}_$next($label,$name)"]
          incr next($label,$name)
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend cells $inst
          incr x [[$inst getMaster] getWidth]
        }
      }
      incr y $row_height
    }

    # Ties
    foreach {tie loads} $spare_ties {
      set net [odb::dbNet_create $block "${label}_$tie"]
      [[$block findInst "${label}_[dict get $spare_tie_cells $tie]"] findITerm [expr {[string match lo* $tie] ? "L_LO" : "L_HI"}]] connect $net
      foreach load $loads {
        lassign [split $load /] cell pin
        set inst [$block findInst "${label}_$cell"]
        if {$inst ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      $net setDoNotTouch 1
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    incr placed
  }
  array unset next
  puts "spares: $placed clusters placed, [llength $skipped] skipped without room: $skipped"
  return $placed
}

# Cluster centres: a regular grid over the band between the SRAM blocks and
# on into the middle gaps, and a line along the middle of each channel
# between SRAM rows, at most one pitch apart. A channel's line ends 95 um
# short of the gap, because every wire of the channel leaves through that
# exit (r27). Clusters are named by row from the south and by column from
# the west within their row.
proc spare_centres {pitch_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch_um * $dbu)}]
  set exit [expr {95 * $dbu}]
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
  set gap_west [tcl::mathfunc::max {*}[lmap box $srams {expr {[$box xMax] < $middle_x ? [$box xMax] : [$core xMin]}}]]
  set gap_east [tcl::mathfunc::min {*}[lmap box $srams {expr {[$box xMin] > $middle_x ? [$box xMin] : [$core xMax]}}]]

  # Band, and the gaps at the same pitch, clear of the gaps' edges
  set points {}
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double($band_top - $band_bottom) / $pitch))}]
  set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_first [expr {$band_bottom + ($band_top - $band_bottom - ($rows - 1) * $pitch) / 2}]
  set margin [expr {20 * $dbu}]
  set row_first [expr {-int(($y_first - [$core yMin] - $margin) / $pitch)}]
  set row_last [expr {int(([$core yMax] - $margin - $y_first) / $pitch)}]
  for {set row $row_first} {$row <= $row_last} {incr row} {
    set y [expr {$y_first + $row * $pitch}]
    set in_band [expr {$row >= 0 && $row < $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_first + $column * $pitch}]
      if {$in_band || ($x >= $gap_west + $exit && $x <= $gap_east - $exit)} {
        lappend points [list $x $y]
      }
    }
  }

  # Channels, from the core's edge to 95 um short of the gap
  foreach lower $srams {
    foreach upper $srams {
      set space [expr {[$upper yMin] - [$lower yMax]}]
      if {[$upper xMin] != [$lower xMin] || $space <= 0 || $space > 100 * $dbu} continue
      set y [expr {([$upper yMin] + [$lower yMax]) / 2}]
      if {[$lower xMin] < $middle_x} {
        set far [expr {[$lower xMin] + $pitch / 2}]
        set near [expr {[$lower xMax] - $exit}]
      } else {
        set far [expr {[$lower xMax] - $pitch / 2}]
        set near [expr {[$lower xMin] + $exit}]
      }
      set count [expr {int(ceil(abs(double($near - $far)) / $pitch)) + 1}]
      for {set index 0} {$index < $count} {incr index} {
        lappend points [list [expr {$far + ($near - $far) * $index / ($count - 1)}] $y]
      }
    }
  }

  # Names
  set centres {}
  set row 0
  foreach y [lsort -integer -unique [lmap point $points {lindex $point 1}]] {
    set column 0
    foreach point [lsort -integer -index 0 [lsearch -all -inline -index 1 $points $y]] {
      lappend centres [list [format "spare_%02d_%02d" $column $row] {*}$point]
      incr column
    }
    incr row
  }
  return $centres
}
