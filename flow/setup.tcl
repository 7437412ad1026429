# Libraries, parasitics and threads for every stage

set_thread_count $::env(NUM_THREADS)
source tools/layout.tcl
source flow/kit.tcl

# Setup at the slow corner, hold at both
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach lib $::env(SRAM_LIBS_FAST) {
  read_liberty -corner fast $lib
}

proc load_stage {stage} {
  read_db $::env(FLOW_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  kit_via_resistance
  # Estimates then follow the extraction rules that sign-off reads
  estimate_like_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc save_stage {stage} {
  write_db $::env(FLOW_DIR)/$stage.odb
  write_def $::env(FLOW_DIR)/$stage.def
}

# The functional constraints hold scan_en and scan_mode at 0, so the flow
# would see no slew on their nets: 17 scan-enable pins (r10) and 5 pins behind
# scan_mode (r12) missed the slew limit at sign-off. The flow frees both, with
# their paths false, since timed at the core clock setup repair strung
# scan_en into a chain of 80 buffers (r11). rst_n's paths are false here too,
# because a free scan_mode opens the synchronizer's bypass to every register.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -from [get_ports {scan_en scan_mode rst_n}]
}
