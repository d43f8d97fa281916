kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_shift"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_capture"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 3200

[[goal]]
figure = "bench_list8_cycles"
max = 18000

# outline at RTL freeze: 42% over the L, die 3,710.88 x 1,871.10 um
[[goal]]
figure = "die_area_um2"
max = 6943500
