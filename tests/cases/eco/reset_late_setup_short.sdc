# The reset arrives after its 100 ps bound, and the register-to-register path misses its 50 ps period
create_clock -name clk -period 50 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 150 [get_ports rst_n]
set_max_delay 100 -from [get_ports rst_n]
