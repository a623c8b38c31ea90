# vdet_engine: the specification's limits for the verification engine partition
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.417
uncertainty_ns = [0.05, 0.253]

# Scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
