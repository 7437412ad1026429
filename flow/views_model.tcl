# Liberty timing model of the block at one corner, in the functional mode

set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEWS_CORNER)
set kind [string toupper [lindex [split $corner _] 0]]
read_liberty $::env(CELL_LIB_$kind)
foreach lib $::env(SRAM_LIBS_$kind) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# The model is written without port drivers: write_timing_model counts a
# port's driving cell into every arc, and the chip drives the ports itself.
# The step's own functional SDC is read with set_driving_cell doing nothing,
# so that the budgets stay in one file.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Constraints the model was written from, checked for drivers
write_sdc $::env(VIEWS_MODEL_SDC)
set handle [open $::env(VIEWS_MODEL_SDC)]
set constraints [read $handle]
close $handle
if {[string first set_driving_cell $constraints] >= 0} {
  error "views: the constraints of the $corner model still set a driving cell"
}

write_timing_model -library_name dunkeld_im_$corner -cell_name dunkeld_im $::env(VIEWS_LIB)
