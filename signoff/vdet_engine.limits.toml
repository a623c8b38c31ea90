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

# Outline at the specification's starting utilization of 54%: memories plus synthesized
# standard cells / 0.54 give a core of 1.49 mm2, and the die of a partition shaped for a
# 4:1 strip is 1.580 mm2. The bound adds 0.6% for rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 1590000

# Power on the workload, 13.5% below the 34.7 mW of release 1.4's base: the ranked candidate fixes
# of the power breakdown give about 6.9 mW of an engine, before the sweep's new multiplexers, against
# the 4.7 needed.
[[goal]]
figure = "power_mw"
max = 30.0
