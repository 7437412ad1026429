# Libraries, parasitics and constraints of the B-step stages

source flow/setup.tcl

# Sign-off extracts the layout once, with these via resistances, and scales
# the capacitance of that one extraction for each corner: maximum RC at the
# slow corner, minimum at the fast. The ECO times what sign-off times.
set via_ohms {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88}

# Copy of a SPEF file with its capacitance unit scaled
proc write_scaled_spef {source target scale} {
  set input [open $source r]
  set output [open $target.tmp w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    error "no *C_UNIT line in $source"
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.tmp $target
}

# Extraction of the loaded layout into STEM_slow.spef and STEM_fast.spef.
# Extraction drops the router's patches, so the database must be written
# before this and not after.
proc extract_corners {stem} {
  set tech [ord::get_db_tech]
  foreach {name ohms} $::via_ohms {
    [$tech findLayer $name] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stem.spef
  foreach {corner scale} $::corner_capacitance {
    write_scaled_spef $stem.spef ${stem}_$corner.spef $scale
  }
  file delete $stem.spef
}

proc read_corner_parasitics {stem} {
  foreach {corner scale} $::corner_capacitance {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# A mode's B-step constraints as sign-off reads them
proc read_bstep_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/${mode}_b.sdc
  set_propagated_clock [all_clocks]
}

# Worst setup, hold and transition of each corner, one line each
proc report_bstep_timing {label mode} {
  foreach {corner scale} $::corner_capacitance {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]

    set report $::env(BSTEP_DIR)/slew_${label}_${mode}_$corner.rpt
    report_check_types -max_slew -corner $corner -digits 3 -no_line_splits > $report
    set worst ""
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
        set worst [list $pin $limit $slew $slack]
        break
      }
    }
    close $handle
    if {$worst eq ""} {
      error "no transition check read from $report"
    }

    report_check_types -max_slew -corner $corner -digits 3 -no_line_splits -violators > $report
    set violators 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {\(VIOLATED\)} $line]} {
        incr violators
      }
    }
    close $handle

    lassign $worst pin limit slew slack
    puts [format "bstep %s %s %s: setup %+.3f ns, hold %+.3f ns, transition %.3f ns against %.2f ns at %s, %d pins over their limit" \
      $label $mode $corner $setup $hold $slew $limit $pin $violators]
  }
}
