# Layout flow constraints

# The scan ports stand in the RTL from the start, so this file serves before and after the chains are stitched.
# scan_en is left free here, so that the flow repairs shift paths too.
# The flow sources it again after clock tree synthesis with ::clock_tree_built set to 1.
set constraints [file dirname [info script]]
source [file join $constraints clocks_func.sdc]

# scan_mode is static in both modes and only selects the reset bypass and gates scan_out, so the flow holds it low.
# Left free at the functional period, those test paths would be timed as port-to-port paths of 50 ps.
set_case_analysis 0 [get_ports scan_mode]
source [file join $constraints derates.sdc]
source [file join $constraints boundary.sdc]
source [file join $constraints ports_func.sdc]
source [file join $constraints resets.sdc]

# Time scan_en's setup over ten periods of the capturing clock, as the shift mode's 10 ns clock does, and its hold
# on the launch edge, both counted in the capturing clock so that paths into the AXI clock domain keep them too.
# The functional mode holds scan_en low by case analysis, so no functional path starts there, and sign-off times its
# tree in the shift mode. At the 1.0 ns period the tree to the clock gates' test pins would fail by up to 150 ps here
# and draw repair to a timing that no mode has.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
