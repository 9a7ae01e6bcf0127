# Clocks in scan capture mode

# Capture clock
create_clock -name clk -period 10000 [get_ports clk]

# The AXI gate passes the one capture pulse whenever the pattern drives axi_phase high, so the AXI registers are
# clocked by clk through the gate and get no generated clock of their own. The gate's enable is timed by its setup
# and hold checks against clk.

# Uncertainty
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
