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
