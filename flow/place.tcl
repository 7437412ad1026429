# Placement: global, scan stitching, repair, detailed

source flow/setup.tcl
source flow/scan.tcl
load_stage pdn
read_constraints
source flow/routing.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_dl*}

# Pin registers go in the rows right at their SRAM's pin edge, in the order of
# the pins. The channels are soft blockages, so the placer would keep them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set halo [expr {4 * $dbu + $row_height}]
set pin_cells {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[string match A_BIST* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    lassign [$iterm getAvgXY] found x y
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
      # A register that drives an SRAM input, or takes an SRAM output on D
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {[$iterm isOutputSignal] && [[$other getMTerm] getName] ne "D"} continue
      lappend pin_x($inst) $x
    }
  }
  foreach inst [array names pin_x] {
    set register_x($inst) [expr {[tcl::mathop::+ {*}$pin_x($inst)] / [llength $pin_x($inst)]}]
    lappend registers [list $register_x($inst) $inst]
  }
  array unset pin_x

  # Gates between these registers and the band go with them: the select of a
  # read word's two halves and the hold mux in front of a register. Placed in
  # the band, they doubled the wires through the gaps.
  set gates {}
  foreach entry $registers {
    lassign $entry x register
    set q [[$register findITerm Q] getNet]
    if {$q eq "NULL"} continue

    # Half select: a gate fed by two or more registers of this SRAM
    foreach load [$q getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [dict exists $gates $gate]} continue
      if {[[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} continue
      set sources {}
      foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [info exists register_x([$source getInst])]} {
            lappend sources $register_x([$source getInst])
          }
        }
      }
      if {[llength $sources] >= 2} {
        dict set gates $gate [expr {[tcl::mathop::+ {*}$sources] / [llength $sources]}]
      }
    }

    # Hold mux: the single-load gate in front of D, behind one inverter at
    # most, that takes Q back
    set chain {}
    set net [[$register findITerm D] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength $chain] < 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential] || [dict exists $gates $driver]} break
      lappend chain $driver
      if {[lsearch -exact [lmap iterm [$driver getITerms] {$iterm getNet}] $q] >= 0} {
        foreach gate $chain {
          dict set gates $gate $x
        }
        break
      }
      if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  array unset register_x
  set cells $registers
  dict for {gate x} $gates {
    if {[$gate getPlacementStatus] ne "FIRM"} {
      lappend cells [list $x $gate]
    }
  }

  set box [$sram getBBox]
  set step [expr {[$sram getOrient] eq "MX" ? $row_height : -$row_height}]
  if {$step < 0} {
    set row [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height) * $row_height}]
  } else {
    set row [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  }
  set cursor [$box xMin]
  foreach entry [lsort -real -index 0 $cells] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set want [expr {(round($x - $width / 2.0) - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
    set left [expr {max($cursor, $want)}]
    if {$left + $width > [$box xMax]} {
      set row [expr {$row + $step}]
      set left [$box xMin]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {(($row - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation $left $row
    $inst setPlacementStatus FIRM
    set cursor [expr {$left + $width}]
    lappend pin_cells $inst
  }
}
puts "place: [llength $pin_cells] pin registers and their gates placed at their SRAMs"

# First placement, for the chain order
global_placement -density 0.7 -skip_io

# Chains by location
stitch_scan_chains 16

# Registers without a reset have RESET_B tied high. One tie cell served 14,244
# of them on r8, and the repairs then strung slow buffer chains across the
# die that sign-off found over the slew limit. Each load gets its own tie.
repair_tie_fanout -separation 1

# Ties of the pin registers are fixed beside them. Left free, the placement
# moved them out of the soft-blocked channels into the band across the next
# SRAM, and their nets came back through the channel's only exit, 106 of the
# 279 nets there and the overflow of r26.
set pin_ties {}
foreach inst $pin_cells {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  foreach iterm [[$reset getNet] getITerms] {
    set tie [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      $tie setPlacementStatus FIRM
      lappend pin_ties $tie
    }
  }
}
puts "place: [llength $pin_ties] ties of pin registers kept beside them"
lappend pin_cells {*}$pin_ties

# Placement with the chains, timing-driven
global_placement -density 0.7 -timing_driven

# Spare clusters for metal-only changes, fixed before repair and legalization
source flow/spares.tcl
place_spare_clusters [spare_centres 136]
estimate_parasitics -placement

# A buffer at every switching port, then electrical repair. Later repairs
# took the buffer of scan_in[15] out again on r8, so port buffers are kept.
# The functional constraints hold scan_en by case analysis, and its 17,800
# loads get a buffer tree only if repair takes such ports too.
keep_port_buffers
buffer_ports

# rst_n reaches the synchronizer's first flop through a delay cell. Scan
# shift times that path's hold from a 0 ns input delay, which the flow does
# not repair because it takes every path from rst_n as false, and on a trial
# of r27 it missed by 15 ps at the fast corner.
foreach inst [$block getInsts] {
  if {[string match {u_reset_sync.sync_first*} [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set data [$inst findITerm D]
    set source [$data getNet]
    $data disconnect
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] reset_hold_delay]
    set delayed [odb::dbNet_create $block reset_hold_delay_net]
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $delayed
    $data connect $delayed
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    $delayed setDoNotTouch 1
    break
  }
}
repair_electrical

# The legalizer takes the pin registers too, to snap them to free sites
foreach inst $pin_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement

# Pin cells are fixed once legal. Left movable, the legalizer after the clock
# tree pushed half of the north pin registers out of their channels into the
# gap and the band below it, and 7,000 other cells with them.
foreach inst $pin_cells {
  $inst setPlacementStatus FIRM
}

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

save_stage place
