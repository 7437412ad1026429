# Fill and detailed route

source flow/setup.tcl
load_stage grt
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/routing.tcl

# Fill cells only: the kit's decap cells break rule M1.b next to the rails.
# They go in before routing, so the router sees their Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

# Repair on extracted wires. The SRAMs' clock wires come out slower than
# their estimate, so their input hold is repaired once more on the routed
# layout, again with 0.1 ns more uncertainty on the SRAM clock pins. The
# fillers go first, and extraction follows them, since removing cells drops
# the parasitics.
remove_fillers
global_route -start_incremental
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
# Slew on the long reset wires read up to 2.5 ns at sign-off, so the routed
# nets keep 40% of the limit in hand.
repair_design -slew_margin 40

# Sign-off extracts the slow corner at maximum RC, about 11% over the
# nominal rules used here, so setup is repaired with 0.4 ns in hand.
repair_timing -setup -setup_margin 0.4
set sram_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.14 $sram_clock_pins
repair_timing -hold -hold_margin 0.02
set_clock_uncertainty -hold 0.04 $sram_clock_pins
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
check_antennas

check_placement
save_stage route

# Timing on extracted wires. The database is written first, because
# extraction drops the router's patches.
extract_parasitics -ext_model_file $rules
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
