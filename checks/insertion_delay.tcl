# Clock insertion delay at the slow corner, from the layout after the tree

set_thread_count $::env(NUM_THREADS)
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}

set layout $::env(CHECK_LAYOUT)
set limit 3.0

proc fail {message} {
  puts "insertion: FAIL $message"
  exit 1
}

if {![file exists $layout]} {
  fail "no layout $layout"
}
read_db $layout
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics from the furthest stage the layout has reached: extracted from
# routed wires, else estimated from global routes, else from the placement
set parasitics placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
  if {[llength [$net getGuides]] > 0} {
    set parasitics global_routing
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set parasitics $::env(CHECK_SPEF)
}
switch -glob -- $parasitics {
  *.spef {
    read_spef $parasitics
  }
  extracted {
    # Timing sees the extracted wires only once they are read back as SPEF
    set spef build/checks/insertion_delay.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
  default {
    source flow/routing.tcl
    estimate_parasitics -$parasitics
  }
}

# Clock pins of every register and SRAM
set sinks {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -hierarchical */A_CLK]] {
  # Spare flops (spare_*) have their clock pin tied off
  if {[string match spare_* [get_full_name $pin]]} continue
  dict set sinks [get_full_name $pin] $pin
}
set sinks [dict values $sinks]

set count 0
set missing 0
set worst -1
set worst_pin ""
set best 1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    incr missing
    continue
  }
  incr count
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
  if {$arrival < $best} {
    set best $arrival
  }
}

if {$count == 0} {
  fail "no clock arrival found at any of [llength $sinks] sinks"
}
if {$missing != 0} {
  fail "$missing of [llength $sinks] sinks have no clock arrival"
}
puts [format "insertion: %d sinks, latency %.3f to %.3f ns, latest at %s (%s, %s)" \
  $count $best $worst $worst_pin $layout $parasitics]
if {$worst > $limit} {
  fail [format "insertion delay %.3f ns, limit %.1f ns" $worst $limit]
}
puts [format "insertion: PASS insertion delay %.3f ns, limit %.1f ns" $worst $limit]
