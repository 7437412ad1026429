# Times a routed A-step layout under the B-step targets (60 ps hold
# uncertainty, 0.8 ns transition) and counts what an ECO would have to touch.
# Inputs from the environment: BSTEP_ODB, BSTEP_SPEF, BSTEP_LIBS, BSTEP_CORNER
# and BSTEP_OUT.

foreach lib $::env(BSTEP_LIBS) {
  read_liberty $lib
}
read_db $::env(BSTEP_ODB)
read_spef $::env(BSTEP_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# B-step targets
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]

# Hold endpoints that miss
set hold_paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
set hold_worst 0
foreach path $hold_paths {
  set hold_worst [expr {min($hold_worst, [$path slack])}]
}

# Pins over the transition limit
set report $::env(BSTEP_OUT)/slew_$::env(BSTEP_CORNER).rpt
report_check_types -max_slew -violators > $report
set slew_pins 0
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {\(VIOLATED\)} $line]} {
    incr slew_pins
  }
}
close $handle

set instances [llength [get_cells -hierarchical *]]
puts "bstep $::env(BSTEP_CORNER): instances $instances"
puts "bstep $::env(BSTEP_CORNER): hold endpoints missing [llength $hold_paths], worst [format %.3f [expr {$hold_worst * 1e9}]] ns"
puts "bstep $::env(BSTEP_CORNER): pins over 0.8 ns $slew_pins"
