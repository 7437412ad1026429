# Functional mode, core clock at 125 MHz

create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.04 [get_clocks core_clk]

# Test inputs rest low in function: scan_mode keeps the reset synchronizer in the path
set_case_analysis 0 [get_ports scan_mode]
# Shift enable low, so flops load their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West edge, ingress from the decimation chain
set_input_delay {*}$outside -max 3.2 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 3.6 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# East edge, egress to the range FFT
set_input_delay {*}$outside -max 5.2 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 5.2 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# South edge, reset and scan at 40% of the period
set_input_delay {*}$outside -max 3.2 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.2 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# rst_n is asynchronous and enters through the two-flop synchronizer, so its
# path to the first stage keeps a one-period bound regardless of clock latency
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# The synchronizer resolves a late or early rst_n edge, so the port has no hold check
set_false_path -hold -from [get_ports rst_n]
