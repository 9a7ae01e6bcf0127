# Port budgets in scan shift mode

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port but the clock
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min 0 $outputs
