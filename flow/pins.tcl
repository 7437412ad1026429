# Pins: AXI buses along the centre band, clock, reset and scan in the south gap

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The centre band lies between the lowest north SRAM and the highest south one
set band_bottom [$core yMin]
set band_top [$core yMax]
set gap_west [$core xMin]
set gap_east [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  if {[$box xMin] == [$core xMin]} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  } else {
    set gap_east [expr {min($gap_east, [$box xMin])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
set gap_middle [expr {($gap_west + $gap_east) / 2.0 / $dbu}]

# A row of pins centred on a point, in bus order, from south to north or west to east
proc pin_row {pins layer edge centre pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set first [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# West edge, ingress
set west [concat [bits s_axis_tdata 256] [bits s_axis_tuser 2] s_axis_tlast s_axis_tvalid s_axis_tready]
pin_row $west Metal3 west $band_middle 1.68

# East edge, egress
set east [concat [bits m_axis_tdata 256] [bits m_axis_tuser 10] m_axis_tlast m_axis_tvalid m_axis_tready]
pin_row $east Metal3 east $band_middle 1.68

# South gap: scan inputs, test controls, reset and clock in the middle, scan outputs
set south [concat [bits scan_in 16] scan_mode scan_en rst_n clk [bits scan_out 16]]
set clock_index [lsearch $south clk]
set centre [expr {$gap_middle + ([llength $south] - 1) / 2.0 * 4.8 - $clock_index * 4.8}]
pin_row $south Metal2 south $centre 4.8

save_stage pins
