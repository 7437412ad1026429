# Final views of the B-step layout

source eco/bstep_setup.tcl
read_db $::env(BSTEP_DIR)/eco3.odb

file mkdir $::env(BSTEP_DIR)/final
write_def $::env(BSTEP_DIR)/final/dunkeld_im.def
write_verilog $::env(BSTEP_DIR)/final/dunkeld_im.v
report_design_area
