# Verilog netlist of a layout database or DEF

set layout $::env(NETLIST_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

write_verilog $::env(NETLIST_OUT)
