kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 8.333           # crossings and asynchronous inputs: one core_clk period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist", "jtag"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["bus_clk"]
modes = ["func", "capture", "bist", "jtag"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["core_clk", "bus_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["tck", "jtag_tck"]
modes = ["func", "shift", "capture", "bist", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS AT FUNCTIONAL RATE
[[timing.port]]
name = ["s_pix_*", "m_cor_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_ref_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# PORTS IN SHIFT, SAME SHARE OF THE 40 NS PERIOD
[[timing.port]]
name = ["s_pix_*", "m_cor_*"]
modes = ["shift"]
input_pct = [0.0, 39.6]
output_pct = [0.0, 39.6]

[[timing.port]]
name = ["s_ref_*"]
modes = ["shift"]
input_pct = [0.0, 45.6]
output_pct = [0.0, 45.6]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# TEST PORTS
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_tdo_en"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

# BENCH FIGURES
[[goal]]
figure = "bench_line_cycles"   # sustained cycles per line
max = 512

[[goal]]
figure = "bench_latency_cycles"   # first beat in to last beat out, eleven line times
max = 5632

[[goal]]
figure = "bench_bist_cycles"   # all twelve macros, started and read through the TAP
max = 5999

[[goal]]
figure = "die_area_um2"   # outline fixed at RTL freeze: 3,840 x 960 um, 4:1, sized for 53% utilization
min = 3686000
max = 3687000
