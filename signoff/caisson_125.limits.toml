kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rmii_a_ref_clk", "rmii_b_ref_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["rmii_a_*", "rmii_b_*"]
modes = ["func", "mbist", "tap"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["host_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 7.0]
output_ns = [-1.5, 7.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
driver = "sg13g2_buf_8"
load_ff = 5000

[[goal]]
figure = "bench_frame_cycles"
max = 840

[[goal]]
figure = "bench_accept_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 5760000
