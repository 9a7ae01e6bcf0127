# Hand-off timing views in scan capture mode

set constraints [file dirname [info script]]
source [file join $constraints clocks_capture.sdc]

# The capture pulse comes with the scan enable low, so the flip-flops take their functional inputs and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The test mode stays high through the whole test, so the resets bypass their synchronizers and the memories' read
# data and observe flip-flops are in their test function.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints derates.sdc]

# Port loads only: a driving cell here would be counted into every arc of the model.
set_load 5 [all_outputs]

source [file join $constraints ports_capture.sdc]
