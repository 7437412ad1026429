# Power grid model of the IR analyses

# Sheet and cut resistances of the technology LEF, by layer
proc lef_resistances {path} {
  set handle [open $path]
  set layer ""
  set values {}
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [lindex $words 0] eq "RESISTANCE"} {
      dict set values $layer [lindex $words end]
    }
  }
  close $handle
  return $values
}

# The layout's databases hold the platform RC script's layer resistances,
# because set_layer_rc writes its estimates into the technology (Metal1 at
# ten times the kit's sheet resistance). Every routing and cut layer takes
# the technology LEF's value again; the table gives both.
proc use_kit_resistances {lef table_path} {
  set kit [lef_resistances $lef]
  set table [open $table_path w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $kit $name]} {
      puts "ir: FAIL no resistance of $name in $lef"
      exit 1
    }
    puts $table [format "%-10s %-7s %.6g %.6g" $name [$layer getType] [$layer getResistance] [dict get $kit $name]]
    $layer setResistance [dict get $kit $name]
  }
  close $table
}

# Each rail is fed where the parent connects to it: a source every 10 um
# along each of the block's TopMetal1 pins
proc write_sources {folder} {
  foreach net {VDD VSS} volts {1.2 0.0} {
    set handle [open $folder/$net.vsrc w]
    set count 0
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        for {set y [expr {[$box yMin] / 1000.0 + 5.0}]} {$y < [$box yMax] / 1000.0} {set y [expr {$y + 10.0}]} {
          puts $handle [format "%.3f, %.3f, 2.0, %.2f" $x $y $volts]
          incr count
        }
      }
    }
    close $handle
    if {$count == 0} {
      puts "ir: FAIL no TopMetal1 pin of $net"
      exit 1
    }
  }
}

# Drop of each rail, the report kept as the tool printed it
proc analyze_rails {folder} {
  foreach net {VDD VSS} {
    with_output_to_variable text [list analyze_power_grid -net $net -vsrc $folder/$net.vsrc \
      -voltage_file $folder/$net.csv]
    set handle [open $folder/$net.rpt w]
    puts -nonewline $handle $text
    close $handle
  }
}
