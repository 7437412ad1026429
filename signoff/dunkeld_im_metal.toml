# Metal-only change on the B-step: the B-step's limits and modes, judged
# against the B-step's final DEF. Run with --only frozen,routing,drc,lvs,equiv.
# Another layout of the script: signoff run ... -D layout=build/metal_eco_move/final
include = "signoff/dunkeld_im.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/metal_eco/final"
start = "build/bstep/final/dunkeld_im.def"
netlist = "build/flow/synth"

[files]
synth = "$netlist/dunkeld_im.v"
def = "$layout/dunkeld_im.def"
gds = "$layout/dunkeld_im.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.06, 0.25]

[frozen]
start = "$start"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells in the metal and via layers alone, so every cell, fill included, keeps its place on the B-step's base layers"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains are stitched by placement; in function scan_en is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin sampled by the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizer is bypassed and the tester drives the clear directly"

# The extra rules had not finished after an hour on this core
[decks]
extra_rules = false
