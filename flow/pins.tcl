# Pin sides by interface

# Put arrival and result on the west edge
set_io_pin_constraint -region left:* -pin_names {arr_valid arr_data[*] arr_ready res_valid res_data[*] res_ready}

# Put posted receives on the north edge
set_io_pin_constraint -region top:* -pin_names {post_valid post_data[*] post_ready}

# Put control, clock, resets and test on the south edge
set_io_pin_constraint -region bottom:* -pin_names {s_axi_* clk rst_n axi_rst_n axi_phase scan_*}

# Fix the clock entry in the south-west, where the root clock gates will stand above it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_x [expr {0.3 * [[$block getDieArea] dx] / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.084} -force_to_die_boundary
