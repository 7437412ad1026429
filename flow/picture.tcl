# One picture of a stage's DEF, drawn by OpenROAD without a window

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_OPTIONS)]} {
  foreach {control value} $::env(PICTURE_OPTIONS) {
    lappend options -display_option [list $control $value]
  }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 480}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
