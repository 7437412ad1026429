# Final views of the routed layout

source flow/setup.tcl
load_stage route

file mkdir $::env(FLOW_DIR)/final
write_def $::env(FLOW_DIR)/final/dunkeld_im.def
write_verilog $::env(FLOW_DIR)/final/dunkeld_im.v
report_design_area
