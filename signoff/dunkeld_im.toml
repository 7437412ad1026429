# A-step sign-off of the one flat level
include = "signoff/dunkeld_im.limits.toml"
design = "design.json"
patience = 4

# A frozen copy of a layout can be judged while the flow moves on:
# signoff run ... -D layout=build/frozen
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

[power]
workload = "test=workload"

# Release 1.1: 18% under release 1.0's 121.8 mW at the same workload and corner
[[goal]]
figure = "power_mw"
max = 100

# The kit's extra rules run on one core and had not finished after an hour on
# this 2.1 x 3.0 mm core. A release of over 10,000 cells leaves them out too,
# and every run prints that they were left out.
[decks]
extra_rules = false

# Hand-off views: the committed copies equal what make views built last
[[rebuilt]]
committed = "views/a_step/*.lef"
built = "build/views/a_step/*.lef"

[[rebuilt]]
committed = "views/a_step/*.lib"
built = "build/views/a_step/*.lib"

[[rebuilt]]
committed = "views/a_step/*.sdc"
built = "build/views/a_step/*.sdc"

[[rebuilt]]
committed = "views/a_step/*.txt"
built = "build/views/a_step/*.txt"
