# Timing of the routed layout as sign-off times it, one mode and one corner
# a session: the committed SDC, parasitics at the corner's RC, clocks
# propagated

set_thread_count $::env(NUM_THREADS)

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views [dict get {slow SLOW fast FAST} $corner]
read_liberty $::env(CELL_LIB_$views)
foreach lib $::env(SRAM_LIBS_$views) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/route.odb
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

puts "timing: $mode $corner"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary -digits 3
report_checks -path_delay max
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/reset_edge.tcl
if {$mode eq "func"} {
  report_reset_edge "$mode $corner"
  report_checks -from [get_pins u_reset_sync.sync_second*/CLK] -to [get_ports {s_axis_tready m_axis_tvalid}] \
    -path_delay max -digits 3
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# Branch of a register: the clock gate above it, or the ungated tree
set block [ord::get_db_block]
proc branch_of {net} {
  global branches
  if {[info exists branches($net)]} {
    return $branches($net)
  }
  set branch ungated
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set branch [$inst getName]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set branch [branch_of $input]
      }
    }
  }
  set branches($net) $branch
  return $branch
}

set all_times {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  set time [arrival $pin]
  if {$time eq ""} continue
  lappend all_times $time
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  lappend branch_times([branch_of $net]) $time
}
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
puts [format "timing: clock %s, %d registers, arrival min %.3f mean %.3f max %.3f ns" \
  $corner [llength $all_times] [tcl::mathfunc::min {*}$all_times] $mean [tcl::mathfunc::max {*}$all_times]]
foreach branch [lsort [array names branch_times]] {
  set times $branch_times($branch)
  set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "timing: branch %s %d registers, min %.3f mean %.3f max %.3f ns, mean against all %+.3f ns" \
    $branch [llength $times] [tcl::mathfunc::min {*}$times] $branch_mean [tcl::mathfunc::max {*}$times] [expr {$branch_mean - $mean}]]
}

# Each SRAM's clock against its own pin registers: those on its pins, and
# those one gate away (the half selects and hold muxes of the pin rows)
proc is_register {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram} continue
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      foreach gate_iterm [$inst getITerms] {
        if {[$gate_iterm getSigType] ne "SIGNAL" || [$gate_iterm getNet] eq "NULL"} continue
        foreach far [[$gate_iterm getNet] getITerms] {
          if {[is_register [$far getInst]]} {
            dict set registers [[$far getInst] getName] 1
          }
        }
      }
    }
  }
  set times {}
  foreach name [dict keys $registers] {
    set time [arrival [get_pins $name/CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set time [arrival [get_pins [$sram getName]/A_CLK]]
  if {[llength $times] == 0 || $time eq ""} {
    puts "timing: SRAM [$sram getName] FAIL no pin register or clock arrival"
    continue
  }
  set local [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "timing: SRAM %s clock %.3f ns, %d pin registers at %.3f ns, lead %.3f ns" \
    [$sram getName] $time [llength $times] $local [expr {$local - $time}]]
}
