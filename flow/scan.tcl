# Scan insertion on the database: flop swap and chain stitching

# The kit's scan twin of a flop master, or the master itself
proc scan_twin {master} {
  if {[regexp {^sg13g2_(dfrbpq?_\d+)$} [$master getName] -> base]} {
    set twin [[ord::get_db] findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for [$master getName]"
    }
    return $twin
  }
  return $master
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} continue

    # Rebuild the flop as its twin under the same name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# Sixteen chains by location. The flops are cut into sixteen columns of equal
# count; each chain climbs the west half of its column and comes back down the
# east half, so both ends are near the scan pins on the south edge.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  set first_stage ""
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[string match {u_reset_sync.sync_first*} [$inst getName]]} {
      set first_stage $inst
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  if {$first_stage eq ""} {
    error "scan: reset synchronizer's first stage not found"
  }

  set flops [lsort -integer -index 0 $flops]
  set total [expr {[llength $flops] + 1}]
  set start 0
  set lengths {}
  set unused {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    # The synchronizer's first stage heads chain 0, so no chain ends on it
    if {$chain == 0} {
      set members [lrange $members 0 end-1]
      set west [lrange $members 0 [expr {[llength $members] / 2 - 1}]]
      set east [lrange $members [expr {[llength $members] / 2}] end]
      set order [concat [list [list 0 0 $first_stage]] [lsort -integer -index 1 $west] \
        [lsort -integer -decreasing -index 1 $east]]
      incr start [expr {$length - 1}]
    } else {
      set west [lrange $members 0 [expr {$length / 2 - 1}]]
      set east [lrange $members [expr {$length / 2}] end]
      set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
      incr start $length
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[llength $lengths]_[$flop getName]"]
        [$flop findITerm Q] connect $previous
      }
    }

    # The port gets its own buffer after the last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend unused [$iterm getInst]
        $iterm disconnect
      }
    }
    set last [lindex $order end 2]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lappend lengths [llength $order]
  }

  # Cells that drove the unstitched scan outputs
  while {[llength $unused]} {
    set inst [lindex $unused 0]
    set unused [lrange $unused 1 end]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]]}]
      foreach iterm [$net getITerms] {
        if {$loads == 1 && [$iterm isOutputSignal]} {
          lappend unused [$iterm getInst]
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: chain lengths $lengths"
}
