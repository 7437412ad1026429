# Static IR drop of each rail at the typical corner, in the functional mode

set_thread_count $::env(NUM_THREADS)
read_liberty $::env(CELL_LIB_TYP)
foreach lib $::env(SRAM_LIBS_TYP) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# No workload activity reaches the layout flow, so power comes from the
# timer's default activity, 0.1 transitions a clock at every input, carried
# through the logic. On r16 that gives about four times the workload's power.
set reports $::env(VIEWS_REPORTS)
file mkdir $reports
report_power > $reports/power.rpt

# The sources are the tool's default. A source every 10 um along each pin
# shape instead gave the same worst drop on r16.
foreach net {VDD VSS} {
  with_output_to_variable text [list analyze_power_grid -net $net -voltage_file $reports/$net.csv]
  set handle [open $reports/$net.rpt w]
  puts -nonewline $handle $text
  close $handle
}
