# Spare-cell clusters and every register's reach to the nearest one

set_thread_count $::env(NUM_THREADS)
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}

set layout $::env(CHECK_LAYOUT)
set reach_limit 100.0

proc fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

# Contents of one cluster, as the specification's floorplan section gives
# them: kind, master, count, and the clusters that hold it (all, or even:
# those whose column and row add up to an even number)
set kinds {
  inv   {sg13g2_inv_2    2 all}
  nand2 {sg13g2_nand2_1  2 all}
  nor2  {sg13g2_nor2_1   2 all}
  and2  {sg13g2_and2_1   1 all}
  or2   {sg13g2_or2_1    1 all}
  xor2  {sg13g2_xor2_1   1 all}
  mux2  {sg13g2_mux2_1   1 all}
  sdff  {sg13g2_sdfrbp_1 1 even}
  tielo {sg13g2_tielo    2 all}
  tiehi {sg13g2_tiehi    1 all}
}
set tie_loads_max 8

# The layout must be a database: DEF keeps no dont_touch
if {![file exists $layout]} {
  fail "no layout $layout"
}
if {[file extension $layout] ne ".odb"} {
  fail "$layout is not a database"
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Sequential masters by their Liberty cells. A master without one must be
# physical only (fill, decap), or the registers could not be told apart.
array set sequential {}
proc is_sequential {master} {
  global sequential
  set name [$master getName]
  if {![info exists sequential($name)]} {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          fail "no Liberty cell for $name"
        }
      }
      set sequential($name) 0
    } else {
      set sequential($name) [get_property [lindex $cell 0] is_sequential]
    }
  }
  return $sequential($name)
}

# Spares by cluster, registers and the standard-cell area
set clusters [dict create]
set registers {}
set register_masters [dict create]
set cell_area 0.0
set spare_area 0.0
set bad 0
proc miss {message} {
  global bad
  if {$bad < 30} {
    puts "spares: $message"
  }
  incr bad
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* $master_name]
      || [string match sg13g2_decap* $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_([0-9]{2})_([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> column row kind index]} {
      miss "$name does not follow the spare naming pattern"
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend clusters spare_${column}_$row [list $kind $index $inst]
    continue
  }
  if {[is_sequential $master]} {
    lappend registers $inst
    dict incr register_masters $master_name
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare cells (spare_*) in $layout"
}
if {[llength $registers] == 0} {
  fail "no registers in $layout"
}

# Each cluster complete: every kind at its count with its master, every
# input driven by the cluster's own tie cells, no output connected, fixed
# and dont_touch
set counts [dict create]
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set box {}
  set found [dict create]
  foreach member $members {
    lassign $member kind index inst
    dict incr counts $kind
    dict lappend found $kind $index
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $corners
    }
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    set name [$inst getName]
    if {![dict exists $kinds $kind]} {
      miss "$name is of no known kind"
      continue
    }
    set master [lindex [dict get $kinds $kind] 0]
    if {[[$inst getMaster] getName] ne $master} {
      miss "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
    }
    if {![$inst isDoNotTouch]} {
      miss "$name has no dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$kind in {tielo tiehi}} {
          set wanted [expr {$kind eq "tiehi" ? "${cluster}_hi" : "${cluster}_lo_*"}]
          if {$net eq "NULL"} {
            miss "$name drives no net"
          } elseif {![string match $wanted [$net getName]]} {
            miss "$name drives [$net getName], not $wanted"
          } elseif {[llength [$net getITerms]] - 1 > $tie_loads_max} {
            miss "[$net getName] has [expr {[llength [$net getITerms]] - 1}] loads, at most $tie_loads_max"
          }
          foreach load [$net getITerms] {
            if {![string match ${cluster}_* [[$load getInst] getName]]} {
              miss "[$net getName] ties [[$load getInst] getName], outside $cluster"
            }
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          miss "$name/$pin drives [$net getName]"
        }
        continue
      }
      set driver ""
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![regexp "^${cluster}_tie(lo|hi)_\[0-9\]+\$" $driver]} {
        miss "$name/$pin is not tied by a tie cell of $cluster (driver '$driver')"
      }
    }
  }
  scan $cluster "spare_%d_%d" column row
  dict for {kind entry} $kinds {
    lassign $entry master count holders
    if {$holders eq "even" && ($column + $row) % 2 != 0} {
      set count 0
    }
    set indices [expr {[dict exists $found $kind] ? [lsort -dictionary [dict get $found $kind]] : {}}]
    set wanted {}
    for {set index 0} {$index < $count} {incr index} {
      lappend wanted $index
    }
    if {$indices ne $wanted} {
      miss "$cluster has [llength $indices] $kind ([join $indices {, }]), wanted $count ([join $wanted {, }])"
    }
  }
  lassign $box x_min y_min x_max y_max
  lappend centres [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}] $cluster]
}

# Every register's distance to the nearest cluster centre. Clusters are
# binned at the limit, so any cluster within it lies in the register's bin
# or the eight around it; the whole list is searched only for the misses.
set limit [expr {$reach_limit * $dbu}]
array set bins {}
foreach entry $centres {
  lassign $entry x y
  lappend bins([expr {int(floor($x / $limit))}],[expr {int(floor($y / $limit))}]) $entry
}
set far {}
set worst [list -1 "" ""]
foreach inst $registers {
  lassign [centre [$inst getBBox]] x y
  set column [expr {int(floor($x / $limit))}]
  set row [expr {int(floor($y / $limit))}]
  set best ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      if {![info exists bins([expr {$column + $i}],[expr {$row + $j}])]} continue
      foreach entry $bins([expr {$column + $i}],[expr {$row + $j}]) {
        set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $entry 2]]
        }
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > $limit} {
    set best ""
    foreach entry $centres {
      set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $entry 2]]
      }
    }
    lappend far [list [expr {[lindex $best 0] / $dbu}] [$inst getName] [lindex $best 1] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  if {[lindex $best 0] > [lindex $worst 0]} {
    set worst [list [lindex $best 0] [$inst getName] [lindex $best 1]]
  }
}
set worst_um [expr {[lindex $worst 0] / $dbu}]

# Figures
set by_kind {}
dict for {kind entry} $kinds {
  lappend by_kind "$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
}
set spares 0
dict for {kind count} $counts {
  incr spares $count
}
set share [expr {100.0 * $spare_area / $cell_area}]
set masters {}
dict for {master count} $register_masters {
  lappend masters "$master $count"
}
puts "spares: [dict size $clusters] clusters, $spares cells: [join $by_kind {, }]"
puts [format "spares: %.0f um2 of %.0f um2 standard-cell area without fill, %.2f%%" $spare_area $cell_area $share]
puts "spares: [llength $registers] registers (SRAMs not counted): [join $masters {, }]"
puts [format "spares: farthest register %s, %.1f um from %s (limit %.0f um)" \
  [lindex $worst 1] $worst_um [lindex $worst 2] $reach_limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 19] {
  lassign $entry distance name cluster x y
  puts [format "spares: %s at (%.1f, %.1f) is %.1f um from %s" $name $x $y $distance $cluster]
}

set summary [format "%d clusters, %d spare cells, %.2f%% of the cell area, farthest of %d registers %.1f um (limit %.0f um), in %s" \
  [dict size $clusters] $spares $share [llength $registers] $worst_um $reach_limit $layout]
if {$bad > 0 || [llength $far] > 0} {
  fail "$bad cluster misses, [llength $far] registers farther than $reach_limit um; $summary"
}
puts "spares: PASS $summary"
