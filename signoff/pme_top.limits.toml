kind = "block"
kit = "asap7"
cells = 34000
related_clocks = [["clk", "aclk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 0.915]

[[goal]]
figure = "bench_pass_cycles"
max = 6700

[[goal]]
figure = "die_area_um2"
max = 212000
