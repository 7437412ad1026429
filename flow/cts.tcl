# Trial clock tree at the slow corner

source flow/setup.tcl
load_stage place
read_constraints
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

# Leaves of at most 8 sinks for the kit's fanout limit. Clusters of up to
# 120 um fill the leaves, and a slew aim of 200 ps at the slow corner lets
# the trunk run longer stages, which takes the tree from 15 levels to 9.
# That aim comes to under 100 ps at the typical corner, within the clock
# slew limit.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 120 \
  -max_slew 0.2 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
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

# Taps: buffers of the ungated tree with room for one more load and no
# register among their loads. Only buffers are followed down from the clock
# port, so no SRAM is ever hung behind a clock gate. A buffer that feeds
# clock gates is a tap too: with the pin registers behind their banks' gates
# (r24), the buffers near the delay SRAMs feed gates, and without them two
# SRAMs found no tap early enough and led their registers by 0.16 ns or less.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend next $output
      set loads [llength [$output getITerms]]
      set registers 0
      foreach pin [$output getITerms] {
        set master [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_slgcp_* $master]} {
          incr registers
        }
      }
      if {$loads <= 8 && $registers == 0} {
        lappend taps $inst
      }
    }
  }
  set nets $next
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from a tap
# within reach. A tap that is far away loads its other branches with a long
# wire and makes them late, so reach is limited and each choice is timed.
# Taps up to twice as far are fed through a repeater halfway along the
# route, which first climbs or falls at the tap's x, so that the far north
# SRAMs can reach branches early enough for their lead: within 900 um only,
# two of them came 0.12 to 0.15 ns ahead of their pin registers on r16.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {900 * $dbu}]
set far_reach [expr {1800 * $dbu}]
set sram_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
proc inside_sram {x y} {
  foreach box $::sram_boxes {
    if {$x > [$box xMin] - 10000 && $x < [$box xMax] + 10000 && $y > [$box yMin] - 10000 && $y < [$box yMax] + 10000} {
      return 1
    }
  }
  return 0
}
# Halfway along the route from the tap at (tx, ty) to (x, y), vertical first
proc halfway {tx ty x y} {
  set vertical [expr {abs($y - $ty)}]
  set half [expr {($vertical + abs($x - $tx)) / 2}]
  if {$half <= $vertical} {
    return [list $tx [expr {$ty + ($y > $ty ? $half : -$half)}]]
  }
  set rest [expr {$half - $vertical}]
  return [list [expr {$tx + ($x > $tx ? $rest : -$rest)}] $y]
}
set count 0
set repeaters 0
foreach {iterm old_net} $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found x y

  # The target is 0.5 ns ahead of the SRAM's own pin registers. Against the
  # mean of all registers, delay SRAM 0 on r13 came 0.07 ns after its read
  # registers, whose branch is early.
  set local {}
  foreach pin_iterm [$sram getITerms] {
    if {[$pin_iterm getSigType] ne "SIGNAL" || [$pin_iterm getNet] eq "NULL"} continue
    foreach other [[$pin_iterm getNet] getITerms] {
      set register [$other getInst]
      if {![string match sg13g2_sdfrbp* [[$register getMaster] getName]]} continue
      set time [arrival [get_pins "[$register getName]/CLK"]]
      if {$time ne ""} {
        dict set local [$register getName] $time
      }
    }
  }
  set local_mean [expr {[dict size $local] ? [tcl::mathop::+ {*}[dict values $local]] / [dict size $local] : $mean}]
  set target [expr {$local_mean - 0.5}]
  dict set sram_targets [$sram getName] $local_mean
  set box [$sram getBBox]
  set side [expr {$y > [$box yCenter] ? 1 : -1}]

  set name "sram_clock_buffer_$count"
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation [expr {$x - 2 * $dbu}] [expr {$y + $side * 6 * $dbu}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set pin [get_pins "[$sram getName]/A_CLK"]

  # Taps nearest the target first, by a rough guess of 0.25 ns for each
  # buffer and 0.3 ns/mm for the wire
  set candidates {}
  foreach tap $taps {
    lassign [[$tap findITerm X] getAvgXY] found tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance > $far_reach} continue
    set middle {}
    if {$distance > $reach} {
      set middle [halfway $tx $ty $x $y]
      if {[inside_sram {*}$middle]} continue
    }
    # Two SRAMs on one tap gave it 9 loads on r12, over the fanout limit
    if {[llength [[[$tap findITerm X] getNet] getITerms]] > 8} continue
    set time [arrival [get_pins [$tap getName]/X]]
    if {$time eq ""} continue
    set guess [expr {$time + 0.25 * (1 + ($middle ne "")) + 0.3e-3 * $distance / $dbu}]
    lappend candidates [list $tap [expr {abs($guess - $target)}] $middle]
  }
  set candidates [lrange [lsort -real -index 1 $candidates] 0 9]

  # Timed choice: the SRAM's arrival against the target, and the delay that
  # the extra load costs the tap's own branches
  set best ""
  set best_score 1e9
  foreach candidate $candidates {
    lassign $candidate tap guess middle
    set tap_net [[$tap findITerm X] getNet]
    set before [arrival [get_pins [$tap getName]/X]]
    set repeater ""
    if {$middle ne ""} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "sram_clock_repeater_$repeaters"]
      $repeater setLocation {*}$middle
      $repeater setPlacementStatus PLACED
      set repeater_net [odb::dbNet_create $block "sram_clock_repeater_${repeaters}_net"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm X] connect $repeater_net
      [$repeater findITerm A] connect $tap_net
      [$buffer findITerm A] connect $repeater_net
    } else {
      [$buffer findITerm A] connect $tap_net
    }
    estimate_parasitics -placement
    set time [arrival $pin]
    set after [arrival [get_pins [$tap getName]/X]]
    [$buffer findITerm A] disconnect
    if {$repeater ne ""} {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeater_net
    }
    set score [expr {abs($time - $target) + 4.0 * ($after - $before)}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $tap $middle]
    }
  }
  if {$best eq ""} {
    error "cts: no tap within reach of [$sram getName]"
  }
  lassign $best tap middle
  set tap_net [[$tap findITerm X] getNet]
  if {$middle ne ""} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "sram_clock_repeater_$repeaters"]
    $repeater setLocation {*}$middle
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block "sram_clock_repeater_${repeaters}_net"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm X] connect $repeater_net
    [$repeater findITerm A] connect $tap_net
    set tap_net $repeater_net
    incr repeaters
  }
  [$buffer findITerm A] connect $tap_net
}
puts "clock: $repeaters SRAM clock repeaters"
detailed_placement
check_placement
estimate_parasitics -placement

# Insertion delay at the slow corner
foreach {iterm old_net} $sram_clocks {
  set pin [get_pins "[[$iterm getInst] getName]/A_CLK"]
  set time [arrival $pin]
  puts [format "clock: %s arrives %.3f ns, %.3f ns before its pin registers" \
    [get_full_name $pin] $time [expr {[dict get $sram_targets [[$iterm getInst] getName]] - $time}]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Port budgets again, now from the mean arrival with the SRAMs on the tree
read_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
estimate_parasitics -placement

# Electrical and setup repair at the slow corner. Sign-off read r10's worst
# path 0.19 ns slower than the flow's nominal extraction, so every stage
# keeps some setup in hand.
repair_electrical
repair_timing -setup -setup_margin 0.2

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
