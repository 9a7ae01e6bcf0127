# Clocks in functional mode

# Core clock
# The speed grade's period is 1000 ps. A script sets ::clk_period to 1250 before reading the constraints to time
# and measure the same layout for the 800 MHz case.
if {![info exists ::clk_period]} {
    set ::clk_period 1000
}
create_clock -name clk -period $::clk_period [get_ports clk]

# AXI clock
set axi_gate [get_cells -hierarchical -filter "full_name =~ *u_axi_gate?u_cell" *]
# axi_phase opens the AXI clock gate in every other core cycle, so its output rises on edges 1 and 5 of clk and falls on edge 2.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]

# Uncertainty
set_clock_uncertainty -setup 40 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
