# Flat timing test: a setup uncertainty longer than the clock period
set_clock_uncertainty -setup 1000 [get_clocks clk]
