# Signal nets of a routed database that lack a wire or whose wire stops short of a pin

set layout $::env(CHECK_LAYOUT)
set step $::env(CHECK_STEP)

proc fail {message} {
  puts "unrouted: FAIL $::step $message"
  exit 2
}

if {![file exists $layout]} {
  fail "no layout $layout"
}
if {[file extension $layout] ne ".odb"} {
  fail "$layout is not a database"
}
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $layout"
}

# Supply nets are drawn by the power grid as special wires, which sign-off
# judges on its own. A net with fewer than two terms (a spare cell's free
# output, an SRAM pin left open) has nothing to join.
set nets 0
set counted 0
set supply 0
set single 0
set terms 0
set unwired {}
set short {}
foreach net [$block getNets] {
  incr nets
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    incr supply
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    incr single
    continue
  }
  incr counted
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unwired [$net getName]
    continue
  }

  # Every pin must touch the wire's extent. A wire that misses a pin inside
  # its extent is not found here.
  set box [$wire getBBox]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    incr terms
    set pin [$term getBBox]
    if {[$pin xMax] < [$box xMin] || [$pin xMin] > [$box xMax] || [$pin yMax] < [$box yMin] || [$pin yMin] > [$box yMax]} {
      lappend short [$net getName]
      break
    }
  }
}
if {$counted == 0} {
  fail "no signal net with two or more terms in $layout"
}

foreach name [lrange $unwired 0 9] {
  puts "unrouted: no wire on $name"
}
foreach name [lrange $short 0 9] {
  puts "unrouted: a pin outside the wire of $name"
}
set misses [expr {[llength $unwired] + [llength $short]}]
set verdict [expr {$misses ? "FAIL" : "PASS"}]
puts [format "unrouted: %s %s %d of %d signal nets with two or more terms unrouted, %d without a wire and %d with a pin outside it (%d pins; %d supply or special and %d with fewer terms left out) in %s" \
  $verdict $step $misses $counted [llength $unwired] [llength $short] $terms $supply $single $layout]
exit [expr {$misses ? 1 : 0}]
