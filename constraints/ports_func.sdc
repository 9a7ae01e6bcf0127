# Port budgets in functional mode

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# Arrival interface
set inputs [get_ports {arr_valid arr_data[*]}]
set outputs [get_ports arr_ready]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min 0 $outputs

# Post interface
set inputs [get_ports {post_valid post_data[*]}]
set outputs [get_ports post_ready]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs

# Result interface
set inputs [get_ports res_ready]
set outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs

# Control interface
set inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$control -max 1200 $inputs
set_input_delay {*}$control -min 0 $inputs
set_output_delay {*}$control -max 1200 $outputs
set_output_delay {*}$control -min 0 $outputs

# Clock phase and test ports
set inputs [get_ports {axi_phase scan_en scan_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs
