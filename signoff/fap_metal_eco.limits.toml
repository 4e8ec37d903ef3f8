kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.06, 0.19]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.06, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.19]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.06]
output_ns = [0.0, 4.06]
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "aclken"
modes = ["func"]
input_ns = [0.0, 3.125]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_line_cycles"
max = 8192

[[goal]]
figure = "bench_latency_cycles"
max = 900

[[goal]]
figure = "die_area_um2"
max = 5699430

[[goal]]
figure = "power_mw"
max = 122.6
