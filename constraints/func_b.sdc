# Functional mode of the B-step: the A-step constraints with the B-step's hold and transition margins

source constraints/func.sdc

set_clock_uncertainty -hold 0.06 [get_clocks core_clk]
set_max_transition 0.8 [current_design]
