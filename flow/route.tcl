# Fill, detailed route, and repair on extracted wires

source flow/setup.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/routing.tcl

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

# Repair on extracted wires, routed and extracted again each round, at the
# RC of the sign-off corners: rules with 1.12 times the capacitance for setup
# and slew at the slow corner, and 0.88 times for hold at the fast corner.
# The nominal rules read r16's worst path 0.31 ns faster than sign-off did.
# The fillers go first, so that new cells find room; they return afterwards.
set max_rules $::env(FLOW_DIR)/rules/max_rc.rules
set min_rules $::env(FLOW_DIR)/rules/min_rc.rules
extract_for_timing $max_rules
puts "route: before repair on extracted wires, maximum RC"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
# Repair starts only at a broken limit, and sign-off read four pins of r14 at
# 1.21 ns that were under 1.2 ns here, so the routed repair works to 1.0 ns.
set_max_transition 1.0 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Setup and slew first. The router's extraction reads setup about 60 ps
# slower than sign-off's on the same layout, which is kept as the margin.
repair_on_extraction $max_rules 0.0 -1 25 $::env(FLOW_DIR)/route_drc.rpt

# Port budgets count from a register near the mean clock arrival, picked
# when the constraints are read. Picked on the global route's estimates, it
# sat 0.1 ns early at the routed fast corner on r22, and a scan input's hold
# into a late gated branch went unseen, so the budgets are read again on the
# routed wires before hold is repaired.
extract_for_timing $min_rules
read_constraints
set_propagated_clock [all_clocks]

# Hold at the fast corner's RC, with no setup work: a negative setup aim
# ends that part at once, and hold repair keeps the setup slack it finds.
# The SRAM inputs need up to 1.05 ns of hold, so their clock pins get 0.1 ns
# more hold uncertainty than the registers while hold is repaired.
set sram_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.14 $sram_clock_pins
repair_on_extraction $min_rules -1.0 0.02 25 $::env(FLOW_DIR)/route_drc.rpt
set_clock_uncertainty -hold 0.04 $sram_clock_pins

# Hold cells placed at the fast corner's RC can take setup that the slow
# corner's RC does not have; another round at maximum RC mends that
extract_for_timing $max_rules
if {[worst_slack -max] < 0.0} {
  puts "route: setup missed after hold repair, another round at maximum RC"
  repair_on_extraction $max_rules 0.0 -1 25 $::env(FLOW_DIR)/route_drc.rpt
}

filler_placement $fillers
global_connect
check_placement
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
check_antennas

save_stage route

# Timing at the sign-off corners' RC. The database is written first, because
# extraction drops the router's patches.
extract_for_timing $max_rules
puts "route: maximum RC"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
extract_for_timing $min_rules
puts "route: minimum RC"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay min -corner fast
