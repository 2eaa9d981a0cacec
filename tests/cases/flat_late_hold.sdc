# Flat timing test: a hold uncertainty longer than any path
set_clock_uncertainty -hold 1000 [get_clocks clk]
