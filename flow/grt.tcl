# Global route and congestion

source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/routing.tcl

global_route -congestion_iterations 30 -congestion_report_file $::env(FLOW_DIR)/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

save_stage grt
