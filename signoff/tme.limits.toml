# Tag-matching engine limits

kind = "block"
kit = "asap7"

# Twice the planned 48,000 placed instances
cells = 96000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.25

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan capture at the shift clock's rate, for paths that exist only in scan mode
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]
optional = true

# Scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan capture ports, applied after the load and strobed before the capture pulse
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
optional = true

# Arrival interface, west
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Post interface, north
[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Result interface, west
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Control interface, south, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Targets hold at the slow corner, 4 mW for each SRAM
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 4.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained operations per core cycle
[[goal]]
figure = "bench_ops_per_cycle"
min = 0.9

# Arrival accepted to result issued, without contention
[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 8

# Outline at RTL freeze: 54% utilization, 3:2 with the long side vertical
[[goal]]
figure = "die_area_um2"
max = 30110
