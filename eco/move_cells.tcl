# One-site moves of cells whose pins sign-off's routing check faults
#
# The router can reach a pin with Metal1 patches that sign-off's routing
# check reads as a spacing fault, though the router's own check passes them,
# and routing the net again gives the same patches. Moving the cell one site
# east and routing its nets again cleared it. Release 1.2's route stage
# (commit 9fbcf3c) ran this on u_read_sequencer.proj_vector[200]$_DFF_P_,
# patched 25 nm apart at (615.1, 1068.9) um on r27. Source it in the route
# stage after detailed routing, with the fill cells' masters in fillers.
proc move_cells_east {names fillers} {
  set block [ord::get_db_block]
  set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "move: no cell $name to move"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_placement
  filler_placement $fillers
  global_connect
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
  check_antennas
}
