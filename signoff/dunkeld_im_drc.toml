# The kit's whole DRC deck, extra rules included, on one step's final GDS.
# Run with --only drc; the B-step's with -D layout=build/bstep/final.
include = "signoff/dunkeld_im.limits.toml"
design = "design.json"
patience = 24

[vars]
layout = "build/flow/final"
netlist = "build/flow/synth"

[files]
synth = "$netlist/dunkeld_im.v"
def = "$layout/dunkeld_im.def"
gds = "$layout/dunkeld_im.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The extra rules run on one core and took over an hour on this core
[decks]
extra_rules = true
