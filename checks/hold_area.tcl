# Area of the hold repair's cells against the cell area

set layout $::env(CHECK_LAYOUT)
set limit 2.0

proc fail {message} {
  puts "hold-area: FAIL $message"
  exit 1
}

if {![file exists $layout]} {
  fail "no layout $layout"
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold repair names its cells hold*, and only it may use the kit's delay
# cells, which synthesis and placement bar. Either mark counts.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_named 0
set hold_delay_cells 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* $master_name]
      || [string match sg13g2_decap* $master_name]} {
    continue
  }
  # Spare cells (spare_*) serve no function, so they do not dilute the share
  if {[string match spare_* [$inst getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells

  set named [string match hold* [$inst getName]]
  set delay [string match sg13g2_dly* $master_name]
  if {!$named && !$delay} continue
  if {![regexp {^sg13g2_(buf|dly)} $master_name]} {
    fail "[$inst getName] is a $master_name, not a buffer or delay cell"
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_named $named
  incr hold_delay_cells $delay
}

if {$cells == 0 || $cell_area <= 0.0} {
  fail "no standard cells in $layout"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold-area: %d cells of %.0f um2, hold cells %.0f um2 (%d named hold*, %d delay cells) in %s" \
  $cells $cell_area $hold_area $hold_named $hold_delay_cells $layout]
if {$share > $limit} {
  fail [format "hold cells %.2f%% of the cell area, limit %.1f%%" $share $limit]
}
puts [format "hold-area: PASS hold cells %.2f%% of the cell area, limit %.1f%%" $share $limit]
