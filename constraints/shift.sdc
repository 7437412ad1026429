# Scan shift mode, scan clock at 25 MHz

create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.04 [get_clocks scan_clk]

# Scan mode is static in test: the reset synchronizer is bypassed and SRAM enables are held off
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port at 40% of the period
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
