# Static IR drop of each rail at the typical corner, at the timer's default
# activity or at that of a VCD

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

set activity $::env(VIEWS_ACTIVITY)
set reports $::env(VIEWS_REPORTS)/$activity
file mkdir $reports

source flow/ir_grid.tcl
use_kit_resistances $::env(TECH_LEF) $reports/resistance.txt
write_sources $reports

# Activity
# Without a VCD the timer's default applies, 0.1 transitions a clock at
# every input, carried through the logic
if {[info exists ::env(VIEWS_VCD)]} {
  read_vcd -scope $::env(VIEWS_VCD_SCOPE) $::env(VIEWS_VCD)
  report_activity_annotation > $reports/annotation.rpt
}
report_power > $reports/power.rpt
analyze_rails $reports
