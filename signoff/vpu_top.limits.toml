# Kilim-VPU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the top's own estimate of 30,000 cells

[limits]
ir_drop_pct = 1.8                  # 3% per rail at 1.25 times workload power is 2.4% at workload power; 1.8% top, 0.6% lane

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0     # each staging buffer

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Clocks: functional ones in func and bist, the test clock in shift and capture
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets in the functional modes
[[timing.port]]
name = ["op_*", "ctx_*", "res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
[[timing.port]]
name = ["l2_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
[[timing.port]]
name = ["ring_*", "tms", "tdi", "tdo", "trst_n", "scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in the test modes: every port against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads on every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the workload run of the top bench
[[goal]]
figure = "bench_spill_cycles"
max = 1300
[[goal]]
figure = "bench_fma_issue_pct"
min = 75
[[goal]]
figure = "bench_vsetvl_cycles"
max = 4

# Outline, fixed at RTL freeze: 63% starting utilization as a 2.5:1 rectangle
# (specification, Floorplan: 489.132 x 195.75 um)
[[goal]]
figure = "die_area_um2"
max = 95748
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.49
max = 2.51
