# Uncertainty far above the specification's, so that setup and hold fail
set_clock_uncertainty -setup 3.0 [get_clocks core_clk]
set_clock_uncertainty -hold 1.0 [get_clocks core_clk]
