kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

# south edge
[[timing.port]]
name = "enc_*"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tbase_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# north edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "irq_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_lost_cycles"
max = 0

[[goal]]
figure = "bench_pin_to_branch_cycles"
max = 6

# whole outline within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000
