# Flow-like uncertainty, under which the short path keeps about 14 ps of hold at FF
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
