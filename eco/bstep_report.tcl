# Timing of one mode of a layout under the B-step constraints

source eco/bstep_setup.tcl

read_db $::env(BSTEP_LAYOUT)
read_corner_parasitics $::env(BSTEP_SPEF)
read_bstep_constraints $::env(BSTEP_MODE)
report_bstep_timing $::env(BSTEP_LABEL) $::env(BSTEP_MODE)

source flow/reset_edge.tcl
if {$::env(BSTEP_MODE) eq "func"} {
  foreach {corner scale} $::corner_capacitance {
    report_reset_edge "bstep $::env(BSTEP_LABEL) func $corner" -corner $corner
  }
}
