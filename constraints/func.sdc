# Functional mode

set constraints [file dirname [info script]]
source [file join $constraints clocks_func.sdc]

# Scan is off in functional operation, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The test mode is low, so the synchronized resets come from their synchronizers and not from the reset ports.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints derates.sdc]
source [file join $constraints boundary.sdc]
source [file join $constraints ports_func.sdc]
source [file join $constraints resets.sdc]

# The first synchronizer stage resolves a reset change that lands in its hold window, so that path has no hold check.
# Scan shift holds both resets inactive, and scan capture times them as clocked inputs of its own budget.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
