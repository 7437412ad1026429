# Copy of a routed database with one net's wire removed and another's cut
# down to a stub at its first pin

read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[ord::get_db_tech] findLayer Metal2]

proc routed_signal {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"
    && [$net getITermCount] + [$net getBTermCount] >= 2}
}

# The first routed signal net loses its wire; the first one after it whose
# pins spread over 20 um keeps a 1 um stub at its first pin
set removed ""
set cut ""
foreach net [$block getNets] {
  if {![routed_signal $net]} continue
  if {$removed eq ""} {
    set removed $net
    continue
  }
  set span [$net getTermBBox]
  if {[$span dx] > 20 * $dbu || [$span dy] > 20 * $dbu} {
    set cut $net
    break
  }
}
if {$removed eq "" || $cut eq ""} {
  puts "routed test: FAIL no nets to damage"
  exit 1
}
odb::dbWire_destroy [$removed getWire]

set pin [[$cut get1stITerm] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
odb::dbWire_destroy [$cut getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $cut]
$encoder newPath $metal2 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $dbu}]
$encoder end

write_db $::env(CHECK_OUT)
puts "routed test: removed the wire of [$removed getName], cut [$cut getName] to a stub"
