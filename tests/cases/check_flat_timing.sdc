# Bad case for the flat timing check: the functional constraints with uncertainties that no layout meets
source constraints/oct_top/func.sdc
set_clock_uncertainty -setup 600 [get_clocks core_clk]
set_clock_uncertainty -hold 300 [get_clocks core_clk]
