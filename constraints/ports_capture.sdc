# Port budgets in scan capture mode

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port but the clock
# The pattern sets rst_n, axi_rst_n and axi_phase after the load with the other inputs, so they are clocked inputs
# here, with hold checked, and not the asynchronous resets of the functional mode.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min 0 $outputs
