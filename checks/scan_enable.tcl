# Timing of scan_en itself, at one corner: the change between capture and
# unload at every scan flop's SCE pin and every clock gate's test enable.
# Both sign-off modes hold scan_en constant (func at 0, shift at 1), so no
# mode times these paths (design review, "Review of the clock gates", G4).
# The step's shift SDC is read, scan_en's case analysis is taken off, and
# scan_en keeps the shift budget of the other test inputs (16 ns late, 0 ns
# early, from the registers' mean clock arrival). Each pin must be reached
# from scan_en and meet setup and hold.

set_thread_count $::env(NUM_THREADS)
set corner $::env(CHECK_CORNER)
set views [dict get {slow SLOW fast FAST} $corner]
read_liberty $::env(CELL_LIB_$views)
foreach lib $::env(SRAM_LIBS_$views) {
  read_liberty $lib
}

proc fail {message} {
  puts "scan-enable: FAIL $message"
  exit 1
}

set layout $::env(CHECK_LAYOUT)
set spef $::env(CHECK_SPEF)
foreach file [list $layout $spef $::env(CHECK_SDC)] {
  if {$file eq "" || ![file exists $file]} {
    fail "$corner: no file '$file'"
  }
}
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
unset_case_analysis [get_ports scan_en]
# A late budget given by hand (the check's test of a bad input)
if {[info exists ::env(CHECK_SCAN_EN_MAX)] && $::env(CHECK_SCAN_EN_MAX) ne ""} {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival scan_clk] -max $::env(CHECK_SCAN_EN_MAX) [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Test-enable pins: scan flops and clock gates
set flops {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  # Spare flops (spare_*) are tied off and on no chain
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend flops [$inst getName]/SCE
  } elseif {[string match sg13g2_slgcp* $master]} {
    lappend gates [$inst getName]/SCE
  }
}
if {[llength $flops] == 0 || [llength $gates] == 0} {
  fail "$corner: [llength $flops] scan flops and [llength $gates] clock gates in $layout"
}

# Every pin must be driven from scan_en through buffers and inverters only
proc source_port {pin_name} {
  global stages first_pin
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      set stages $depth
      set first_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master] \
          && ![string match sg13g2_dly* $master]} {
      return "$master [$inst getName]"
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The tree's own delay: arrival at a pin less the arrival at the input of
# the port's first cell, at this corner
set bad 0
set lines {}
set stage_counts {}
set latest ""
set earliest ""
foreach class {flops gates} {
  set worst(max) ""
  set worst(min) ""
  set count 0
  foreach name [set $class] {
    set origin [source_port $name]
    if {$origin ne "scan_en"} {
      if {$bad < 20} {
        puts "scan-enable: $name is driven from '$origin', not scan_en"
      }
      incr bad
      continue
    }
    set pin [get_pins $name]
    lappend stage_counts $stages
    set start [get_pins $first_pin]
    set late [expr {[get_property $pin arrival_max_rise] - [get_property $start arrival_max_rise]}]
    set early [expr {[get_property $pin arrival_min_rise] - [get_property $start arrival_min_rise]}]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
        if {$bad < 20} {
          puts "scan-enable: $name has no $side check"
        }
        incr bad
        continue
      }
      if {$slack < 0} {
        if {$bad < 20} {
          puts [format "scan-enable: %s %s slack %.4f ns" $name $side $slack]
        }
        incr bad
      }
      if {$worst($side) eq "" || $slack < [lindex $worst($side) 0]} {
        set worst($side) [list $slack $name]
      }
    }
    incr count
  }
  if {$count == 0} {
    fail "$corner: no $class pin reached from scan_en"
  }
  lappend lines [format "%s: %d SCE pins, setup slack %.4f ns (%s), hold slack %.4f ns (%s)" \
    $class $count [lindex $worst(max) 0] [lindex $worst(max) 1] [lindex $worst(min) 0] [lindex $worst(min) 1]]
}

foreach line $lines {
  puts "scan-enable: $corner $line"
}
if {[llength $stage_counts] == 0} {
  fail "$corner: no pin reached from scan_en"
}
puts [format "scan-enable: %s tree %d to %d stages from the pin, latest %.3f ns (%s), earliest %.3f ns (%s)" $corner \
  [tcl::mathfunc::min {*}$stage_counts] [tcl::mathfunc::max {*}$stage_counts] \
  {*}$latest {*}$earliest]

# The tree must reach every pin within one functional period at the slow
# corner, so that scan_en may change within a functional cycle
set period_limit 8.0
if {[info exists ::env(CHECK_SCAN_EN_PERIOD)] && $::env(CHECK_SCAN_EN_PERIOD) ne ""} {
  set period_limit $::env(CHECK_SCAN_EN_PERIOD)
}
if {$corner eq "slow" && [lindex $latest 0] > $period_limit} {
  puts [format "scan-enable: tree delay %.3f ns over the functional period of %.1f ns" [lindex $latest 0] $period_limit]
  incr bad
}

# The tree's transitions, which neither sign-off mode sees with scan_en held
set slew_misses [sta::max_slew_violation_count]
puts "scan-enable: $corner $slew_misses pins over their transition limit with scan_en free"
if {$slew_misses > 0} {
  report_check_types -max_slew -violators
  incr bad
}
report_checks -from [get_ports scan_en] -path_delay max -digits 3
report_checks -from [get_ports scan_en] -path_delay min -digits 3
if {$bad > 0} {
  fail "$corner: $bad pin checks missing or failing"
}
puts "scan-enable: PASS $corner, [llength $flops] scan flops and [llength $gates] clock gates meet setup and hold from scan_en"
