# Port groups, drivers and loads, shared by every mode

# Port groups
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set west_outputs [get_ports s_axis_tready]
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set south_inputs [get_ports {rst_n scan_mode scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_mode scan_en scan_in[*]}]

# Drivers, clock port included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# Loads
set_load 0.010 [get_ports {s_axis_tready scan_out[*]}]
set_load 0.020 $east_outputs

# Electrical limits
set_max_transition 1.2 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
