# Asynchronous resets

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# Input budgets
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$control -max 600 [get_ports axi_rst_n]
set_input_delay {*}$control -min 0 [get_ports axi_rst_n]

set resets [get_ports {rst_n axi_rst_n}]
# Both resets change at any time and enter two-flop synchronizers, so the path to each first stage is not timed to an
# edge: its first stage resolves an arrival at any time.
# The bound keeps the wire from the port short. It is 1250 ps, the largest maximum delay that the specification's
# limits allow, at both speed grades: the port budget above counts from the registers' mean clock arrival (about
# 440 ps at SS), so a bound of one 1.0 ns period would be missed before the path enters the block.
set_max_delay 1250 -ignore_clock_latency -from $resets
# The first synchronizer stage resolves a reset change that lands in its hold window, so that path has no hold check.
# Scan shift holds both resets inactive, and in scan capture the first stage loads its inactive value.
set_false_path -hold -from $resets
