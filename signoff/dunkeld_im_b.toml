# B-step sign-off: the A-step's limits with the reliability ECO's hold margin
# and transition limit, on the layout of the ECO script
include = "signoff/dunkeld_im.limits.toml"
design = "design.json"
patience = 4

# A frozen copy can be judged while the flow moves on:
# signoff run ... -D layout=build/frozen_b -D start=build/frozen_b/astep.def
[vars]
layout = "build/bstep/final"
start = "build/bstep/astep.def"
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

# Hold uncertainty of 60 ps in both modes. The SDCs also set the 0.8 ns
# transition limit, which the electrical check holds them to.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.06, 0.25]

# The ECO only resizes and buffers, on the routed A-step layout that it read
[frozen]
start = "$start"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
reason = "the B-step ECO keeps the clock tree, SRAMs, pins and logic of the A-step"

# The A-step layout r28 has 175,496 instances without fill (14 SRAMs and
# 3,645 spare cells among them), so 3% is 5,264 added or resized and 1% is
# 1,754 moved, rounded down.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 5264

[[goal]]
figure = "cells_moved"
max = 1754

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

# Hand-off views of the B-step: the committed ones equal those just built
[[rebuilt]]
committed = "views/b_step/*.lef"
built = "build/views/b_step/*.lef"

[[rebuilt]]
committed = "views/b_step/*.lib"
built = "build/views/b_step/*.lib"

[[rebuilt]]
committed = "views/b_step/*.sdc"
built = "build/views/b_step/*.sdc"

[[rebuilt]]
committed = "views/b_step/*.txt"
built = "build/views/b_step/*.txt"
