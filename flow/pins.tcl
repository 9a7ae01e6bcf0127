# Pin sides by interface

# Put arrival and result on the west edge
set_io_pin_constraint -region left:* -pin_names {arr_valid arr_data[*] arr_ready res_valid res_data[*] res_ready}

# Put posted receives on the north edge
set_io_pin_constraint -region top:* -pin_names {post_valid post_data[*] post_ready}

# Put control, clock, resets and test on the south edge
set_io_pin_constraint -region bottom:* -pin_names {s_axi_* clk rst_n axi_rst_n axi_phase scan_*}
