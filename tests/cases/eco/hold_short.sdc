# A hold uncertainty of 20 ps leaves the short path below a 6 ps target at FF
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 20 [get_clocks clk]
