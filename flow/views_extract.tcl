# Parasitics of a final layout at nominal RC, extracted as sign-off extracts them

set_thread_count $::env(NUM_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# Read from the DEF, contacts and vias keep the technology LEF's resistance
# (22 and 20 ohm), as at sign-off. The routed database holds a tenth of that,
# which the platform's setRC.tcl left there.
read_def $::env(VIEWS_DEF)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
