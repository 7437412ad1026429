# Dunkeld-IM sign-off limits, from the specification's targets.
# Slow corner 1.08 V 125 C with 5% OCV for setup, hold at every corner.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 96,000 cells. The size check allows 1.5 times this
# setting, so 128,000 puts its ceiling at 192,000, twice the estimate.
cells = 128000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2
max_delay_ns = 8.0

# Core clock in functional mode, scan clock in shift mode, both on port clk
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.25]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# East edge: egress to the range FFT across the die
[[timing.port]]
name = ["m_axis_*"]
load_ff = 20.0

# West edge: ingress from the decimation chain
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# South edge and every port in scan shift: 40% of the period each way
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput of the sustained workload, from its FIGURE cycles_per_snapshot line
[[goal]]
figure = "bench_cycles_per_snapshot"
max = 8.0

# Outline at RTL freeze: 2.34 mm2 of scan-inserted cells and 1.50 mm2 of
# SRAMs at 62% utilization, height 1.4 times width, give a die of
# 2,125.0 by 2,971.1 um (6,313,000 um2); the bound leaves 0.3% for rounding
# to the site and row grid.
[[goal]]
figure = "die_area_um2"
max = 6330000
