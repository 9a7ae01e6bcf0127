# A 50 ps period misses setup at SS
create_clock -name clk -period 50 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
