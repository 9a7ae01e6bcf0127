# Clocks in scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
