# Power grid: Metal1 rails, Metal5 east-west, TopMetal1 north-south as the block's pins

source flow/setup.tcl
load_stage pins

# Supply nets, SRAM array and periphery supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grids. The supply pins are Metal4 columns, and VDDARRAY! covers only
# the array part of the macro (the upper 19 um of a 64x64), so the straps run
# every 10 um to cross both the periphery's VDD! and the array's VDDARRAY!.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 4.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -spacing 1.8 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Core Metal5 straps go in a second pass. Built with the rails, they leave
# the rails near each strap without vias and channel repair stops (PDN-0179).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails_grid -existing
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width 1.6 -spacing 2.18 -pitch 37.8 -offset 19.09
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
