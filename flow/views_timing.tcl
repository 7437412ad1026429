# Timing reports of the block in one mode at one corner

set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEWS_CORNER)
set kind [string toupper [lindex [split $corner _] 0]]
read_liberty $::env(CELL_LIB_$kind)
foreach lib $::env(SRAM_LIBS_$kind) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set reports $::env(VIEWS_REPORTS)
file mkdir [file dirname $reports]
write_sdc $reports.sdc

# Summary
report_worst_slack -max -digits 4 > $reports.summary
report_worst_slack -min -digits 4 >> $reports.summary
report_tns -digits 4 >> $reports.summary
report_tns -min -digits 4 >> $reports.summary
report_check_types -max_slew -max_capacitance -max_fanout -digits 4 >> $reports.summary

# Electrical misses, a file each
foreach check {max_slew max_capacitance max_fanout} {
  report_check_types -violators -$check -digits 4 > $reports.$check
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -format end -digits 4 > $reports.paths
report_checks -path_delay min -group_path_count 20 -format end -digits 4 >> $reports.paths
report_checks -path_delay max -fields {slew capacitance fanout} -digits 4 >> $reports.paths
report_checks -path_delay min -fields {slew capacitance fanout} -digits 4 >> $reports.paths

# Figures for the committed excerpt. Setup counts every late check (setup,
# recovery, output budgets) and hold every early one.
set figures [open $reports.figures w]
foreach {side name} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "views: no $name path in $::env(VIEWS_MODE) at $corner"
  }
  set failing 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  puts $figures "$name slack [format %.4f [get_property $worst slack]]"
  puts $figures "$name total [format %.4f $total]"
  puts $figures "$name failing $failing"
  puts $figures "$name from [get_full_name [get_property $worst startpoint]]"
  puts $figures "$name to [get_full_name [get_property $worst endpoint]]"
}
close $figures
