# Layout flow constraints

# The scan ports stand in the RTL from the start, so this file serves before and after the chains are stitched.
# scan_en and scan_mode are left free here, so that the flow repairs shift and test paths too.
# The flow sources it again after clock tree synthesis with ::clock_tree_built set to 1.
set constraints [file dirname [info script]]
source [file join $constraints clocks_func.sdc]
source [file join $constraints derates.sdc]
source [file join $constraints boundary.sdc]
source [file join $constraints ports_func.sdc]
source [file join $constraints resets.sdc]
