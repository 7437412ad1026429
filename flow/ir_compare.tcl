# The workload's drop on this flow's grid model: sign-off's power of each
# instance, from its power check, on its database of the same final DEF

read_db $::env(COMPARE_ODB)
set reports $::env(COMPARE_REPORTS)
file mkdir $reports

source flow/ir_grid.tcl
use_kit_resistances $::env(TECH_LEF) $reports/resistance.txt
write_sources $reports
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance names in the table carry no escapes
set handle [open $::env(COMPARE_POWER)]
gets $handle header
if {[lindex [split $header \t] end] ne "total_w"} {
  puts "ir: FAIL no total_w column in $::env(COMPARE_POWER)"
  exit 1
}
set watts [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $handle

set total 0.0
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr found
  }
}
if {$found != [dict size $watts]} {
  puts "ir: FAIL [expr {[dict size $watts] - $found}] instances of the table are not in the database"
  exit 1
}
puts [format "ir: %d instances, %.2f mW" $found [expr {$total * 1e3}]]
analyze_rails $reports
