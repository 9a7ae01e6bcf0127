# Scan shift mode

set constraints [file dirname [info script]]
source [file join $constraints clocks_shift.sdc]

# Scan enable
# scan_en is left free here, unlike in the other modes, so that its tree to every scan flip-flop and clock gate is
# timed from the port within the shift port budget. Held high, that tree would go untimed in every mode.

# The test mode is high during shift, so the synchronized resets follow the reset ports directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester and the top level hold both resets inactive from before scan_en rises until after it falls, so they are constant in shift.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

source [file join $constraints derates.sdc]
source [file join $constraints boundary.sdc]
source [file join $constraints ports_shift.sdc]
