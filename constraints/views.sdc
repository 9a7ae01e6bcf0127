# Hand-off timing views

set constraints [file dirname [info script]]
source [file join $constraints clocks_func.sdc]

# Scan is off in functional operation, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The test mode is low, so the synchronized resets come from their synchronizers and not from the reset ports.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints derates.sdc]

# Port loads only: a driving cell here would be counted into every arc of the model.
set_load 5 [all_outputs]

source [file join $constraints ports_func.sdc]
source [file join $constraints resets.sdc]

# One clock at the clock port
# The AXI clock is clk through the block's AXI clock gate and has no port of its own, so each arc of the model is
# related to clk. Where registers on both clocks launch one output, the model writer gives that output only the
# arc of the clk registers, so the models time the AXI registers by clk through the gate, with the same delays.
# The hand-off constraints keep axi_clk.
delete_generated_clock [get_clocks axi_clk]
