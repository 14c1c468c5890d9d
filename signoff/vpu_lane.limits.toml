# Kilim-VPU lane partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 140000                     # ceiling: twice the lane's own estimate of 70,000 cells

[limits]
ir_drop_pct = 0.6                  # the lane's share of 2.4% at workload power; the top takes 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5  # each register bank

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# The lane's one clock: the core clock, or the test clock through the top's mux
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]
