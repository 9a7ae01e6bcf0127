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
