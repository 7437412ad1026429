# Trial clock tree at the slow corner

source flow/setup.tcl
load_stage place
read_sdc constraints/func.sdc
source flow/routing.tcl

# Clock wires estimated on Metal5, where the trunk runs
set_wire_rc -clock -layer Metal5

# SRAM clock pins stay off the tree while it is built; they are hung on it
# afterwards, 0.5 ns ahead of the registers, to cover the SRAMs' input hold.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Leaves of at most 8 sinks for the kit's fanout limit
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# Mean latency at the register clock pins
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  set time [arrival $pin]
  if {$time ne ""} {
    lappend latencies $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clock: %d register clock pins, latency min %.3f mean %.3f max %.3f ns" \
  [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]

# Taps: tree buffers that drive only other tree buffers and have room for one more load
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
  set inner 1
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match clkbuf* [[$load getInst] getName]]} {
      set inner 0
    }
  }
  if {!$inner} continue
  set time [arrival [get_pins [$inst getName]/X]]
  if {$time ne ""} {
    lappend taps [list $inst $time]
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the tap
# whose arrival plus the way to the SRAM comes nearest the target.
set dbu [$block getDbUnitsPerMicron]
set target [expr {$mean - 0.5 - 0.15}]
set count 0
foreach {iterm old_net} $sram_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_score 1e9
  foreach tap $taps {
    lassign $tap buffer time
    lassign [[$buffer findITerm X] getAvgXY] found tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu) / 1000.0}]
    set score [expr {abs($time + 0.3 * $distance - $target)}]
    if {$score < $best_score} {
      set best_score $score
      set best $buffer
    }
  }
  set name "sram_clock_buffer_$count"
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation [expr {$x - 2 * $dbu}] [expr {$y - 6 * $dbu}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm X] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
}
detailed_placement
check_placement
estimate_parasitics -placement

# Insertion delay at the slow corner
foreach {iterm old_net} $sram_clocks {
  set pin [get_pins "[[$iterm getInst] getName]/A_CLK"]
  set time [arrival $pin]
  puts [format "clock: %s arrives %.3f ns, %.3f ns before the register mean" \
    [get_full_name $pin] $time [expr {$mean - $time}]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Port budgets again, now from the mean arrival with the SRAMs on the tree
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
estimate_parasitics -placement

# Electrical and setup repair at the slow corner
repair_design -case_ports
repair_timing -setup

# Hold repair at both corners. The SRAM inputs need up to 1.05 ns of hold and
# their estimate before routing is the least certain, so their clock pins get
# 0.1 ns more hold uncertainty than the registers while hold is repaired.
set sram_clock_pins [lmap {iterm old_net} $sram_clocks {get_pins "[[$iterm getInst] getName]/A_CLK"}]
set_clock_uncertainty -hold 0.14 $sram_clock_pins
repair_timing -hold -hold_margin 0.02
set_clock_uncertainty -hold 0.04 $sram_clock_pins

detailed_placement
check_placement
estimate_parasitics -placement

# Hold cells against the cell area
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr hold_count
}
puts [format "hold: %d cells, %.0f um2" $hold_count $hold_area]
report_design_area

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

save_stage cts
