# Layout steps that use the place-and-route tool's own commands and options.
# The flow scripts call these procedures and keep to OpenROAD's commands.

# Estimates follow the extraction rules, also after setRC.tcl
proc estimate_like_extraction {rules} {
  set_extraction_rules_file -flow $rules
}

# Extraction handed to the timer; without -for_timing it reaches the timer
# only through write_spef and read_spef
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Port buffers stay through later repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Electrical repair that also buffers nets of ports under case analysis
proc repair_electrical {args} {
  repair_design -case_ports {*}$args
}

# Rounds of repair on extracted wires, each routed and extracted again
proc repair_on_extraction {rules setup_margin hold_margin slew_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin 10 -case_ports] \
    -route_args [list -output_drc $drc_report]
}

# Setup repair that keeps the logic and the placement: sizing and buffering
# only, with no cell moved and the clock tree left as it is
proc repair_setup_in_place {margin} {
  repair_timing -setup -setup_margin $margin -sequence "size,buffer" -skip_pin_swap -skip_gate_cloning \
    -skip_last_gasp -skip_cell_moves -skip_remap -copy_registers off
}

# Detailed routing that leaves antennas to a later check: the router's own
# cure can add cells, which a metal-only change must not
proc route_without_antenna_cure {args} {
  detailed_route -skip_antennas {*}$args
}
