# Bad case for the clock tree check: a clock-path slew limit that no tree meets
set_max_transition -clock_path 5 [get_clocks core_clk]
