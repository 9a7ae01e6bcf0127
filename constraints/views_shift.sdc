# Hand-off timing views in scan shift mode

set constraints [file dirname [info script]]
source [file join $constraints clocks_shift.sdc]

# Scan enable
# scan_en is left free, as in the shift mode's sign-off, so that the model carries its setup and hold arcs and the
# top can time its own scan enable tree into the block.

# The test mode is high during shift, so the synchronized resets follow the reset ports directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester and the top level hold both resets inactive from before scan_en rises until after it falls, so they are constant in shift.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

source [file join $constraints derates.sdc]

# Port loads only: a driving cell here would be counted into every arc of the model.
set_load 5 [all_outputs]

source [file join $constraints ports_shift.sdc]
