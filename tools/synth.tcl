# Flat synthesis of the top at the slow corner

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Libraries: cells first for the units, SRAMs last
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef -library $lef
}

# Cells the layout cannot take: scan flops come in after the floorplan,
# latches, three-state and probe cells are not used, hold cells are repair's
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(NUM_THREADS)

# Registers stay as written, with the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart only for the per-unit count
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP_UNITS)
}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

report_results
report_design_area
stat
write_netlist -flat $netlist
