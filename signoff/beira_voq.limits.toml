kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 1.2, fakeram_256x64 = 0.8, fakeram7_256x32 = 0.5 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_axi"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]
optional = true

[[timing.clock]]
name = "s_axi_aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]
optional = true

# PORT BUDGETS, REVISION A
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["req_*", "gnt_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_conflict_stall_pct"
max = 2.0

[[goal]]
figure = "bench_ingress_rate_pct"
min = 98.0

[[goal]]
figure = "bench_egress_rate_pct"
min = 98.0

[[goal]]
figure = "bench_grant_latency_max_cycles"
max = 8

# OUTLINE
# Fixed at RTL freeze: 311.31 x 259.74 um.
[[goal]]
figure = "die_area_um2"
min = 80850.0
max = 80870.0
