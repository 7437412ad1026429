# Abstract and netlists of a routed layout, for the hand-off views

set_thread_count $::env(NUM_THREADS)
read_db $::env(VIEWS_ODB)

# The occupied abstract obstructs every used layer over the whole block, the
# supply pins' TopMetal1 too. The plain one shows any TopMetal1 metal outside
# those pins, which the committed abstract keeps as its only TopMetal1
# obstruction (none on r16).
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/abstract_occupied.lef
write_abstract_lef $::env(VIEWS_WORK)/abstract_plain.lef

write_verilog $::env(VIEWS_DIR)/dunkeld_im.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/dunkeld_im_pg.v
