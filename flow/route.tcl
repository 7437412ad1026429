# Fill, detailed route, and repair on extracted wires

source flow/setup.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/routing.tcl

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fill cells only: the kit's decap cells break rule M1.b next to the rails.
# They go in before routing, so the router sees their Metal1.
filler_placement $fillers
global_connect
check_placement

detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1

# Antennas left by the router get another round
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
  check_antennas
}

# Timing on the extracted wires. Plain extraction does not reach the timer,
# and r8's repair here saw no wire at all.
extract_for_timing $rules
puts "route: before repair on extracted wires"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on extracted wires, routed and extracted again each round. The
# fillers go first, so that new cells find room; they return afterwards.
# Sign-off extracts the slow corner at maximum RC, about 11% over the
# nominal rules used here, and read r10's worst path 0.19 ns slower, so setup
# keeps 0.3 ns in hand and slew 25% of its limit. The SRAM inputs need up to
# 1.05 ns of hold, so their clock pins get 0.1 ns more hold uncertainty than
# the registers while hold is repaired.
remove_fillers
# Repair starts only at a broken limit, and sign-off read four pins of r14 at
# 1.21 ns that were under 1.2 ns here, so the routed repair works to 1.0 ns.
set_max_transition 1.0 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set sram_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.14 $sram_clock_pins
repair_on_extraction $rules 0.3 0.02 25 $::env(FLOW_DIR)/route_drc.rpt
set_clock_uncertainty -hold 0.04 $sram_clock_pins

filler_placement $fillers
global_connect
check_placement
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
check_antennas

save_stage route

# Timing on extracted wires. The database is written first, because
# extraction drops the router's patches.
extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner slow
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
