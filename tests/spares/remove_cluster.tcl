# Copy of a layout without the spare cluster nearest the middle of the cell
# band, which lies between the south and the north SRAM blocks

set layout $::env(CHECK_LAYOUT)
set copy $::env(CHECK_OUT)

proc fail {message} {
  puts "spares test: FAIL $message"
  exit 1
}

if {![file exists $layout]} {
  fail "no layout $layout"
}
read_db $layout
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Band edges from the SRAM blocks
set band_bottom [$core yMin]
set band_top [$core yMax]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
if {$srams == 0} {
  fail "no SRAMs in $layout"
}
set x_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set y_middle [expr {($band_bottom + $band_top) / 2.0}]

# Cluster centres
array set extent {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]{2}_[0-9]{2})_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {![info exists extent($cluster)]} {
    set extent($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $extent($cluster) x_min y_min x_max y_max
  set extent($cluster) [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
    [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
}
if {[array size extent] == 0} {
  fail "no spare clusters in $layout"
}
set nearest ""
foreach cluster [lsort [array names extent]] {
  lassign $extent($cluster) x_min y_min x_max y_max
  set distance [expr {hypot(($x_min + $x_max) / 2.0 - $x_middle, ($y_min + $y_max) / 2.0 - $y_middle)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $cluster $distance]
  }
}
set cluster [lindex $nearest 0]

# Its tie nets and cells go, once dont_touch is cleared on all of them
set nets [lsearch -all -inline -glob [lmap net [$block getNets] {list [$net getName] $net}] "${cluster}_*"]
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [$inst getName] $inst}] "${cluster}_*"]
foreach entry [concat $nets $cells] {
  [lindex $entry 1] setDoNotTouch 0
}
foreach entry $nets {
  odb::dbNet_destroy [lindex $entry 1]
}
foreach entry $cells {
  odb::dbInst_destroy [lindex $entry 1]
}
set dbu [$block getDbUnitsPerMicron]
lassign $extent($cluster) x_min y_min x_max y_max
puts [format "spares test: removed %s at (%.1f, %.1f), %d cells and %d nets, band middle (%.1f, %.1f)" \
  $cluster [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] [llength $cells] [llength $nets] \
  [expr {$x_middle / $dbu}] [expr {$y_middle / $dbu}]]
file mkdir [file dirname $copy]
write_db $copy
