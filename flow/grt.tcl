# Global route and congestion

source flow/setup.tcl
load_stage scan_tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/routing.tcl

# Lower layers keep more room for pin access than the upper ones, which
# shortens detailed routing. Where a middle gap meets the band, the SRAM's
# obstruction covers part of the corner gcell, and the wires that leave the
# gap there overflowed Metal2 by one track, under the descriptor SRAM on r19
# and again on r28 after the repair's routes. The mouths' corners are kept
# free of cells, so Metal2 keeps 0.35 for pin access and gives the rest to
# those wires. The placer keeps the flat share throughout.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1

global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, whose clock wires move the register
# arrivals, then the routes of the nets that changed
global_route -start_incremental
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
repair_electrical
repair_timing -setup -setup_margin 0.25
set sram_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.14 $sram_clock_pins
repair_timing -hold -hold_margin 0.02
set_clock_uncertainty -hold 0.04 $sram_clock_pins
detailed_placement
check_placement
# The router writes a congestion report only where edges stay over capacity
set repair_report $::env(FLOW_DIR)/grt_congestion_repair.rpt
file delete -force $repair_report
global_route -end_incremental -congestion_report_file $repair_report
set edges 0
if {[file exists $repair_report]} {
  set edges [regexp -all -line {^violation type:} [read [open $repair_report]]]
}
puts "grt: after repair $edges gcell edges over capacity"

# Antenna diodes on the global routes, before any detailed wire
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

save_stage grt
