# Libraries, parasitics and threads for every stage

set_thread_count $::env(NUM_THREADS)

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
  # Estimates then follow the extraction rules that sign-off reads
  set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc save_stage {stage} {
  write_db $::env(FLOW_DIR)/$stage.odb
  write_def $::env(FLOW_DIR)/$stage.def
}
