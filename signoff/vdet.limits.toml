# vdet: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.417
uncertainty_ns = [0.05, 0.253]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.834
uncertainty_ns = [0.05, 0.506]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 33.67
uncertainty_ns = [0.05, 1.011]

# Scan shift clock on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Pixel port
[[timing.port]]
name = ["pix_valid", "pix_data*", "pix_line_start", "pix_frame_start"]
modes = ["func"]
input_ns = [0.0, 13.5]

# AXI4-Lite port
[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_rvalid", "axi_rready", "axi_rdata*", "axi_rresp*"]
modes = ["func"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]

# Result port
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Throughput on the sustained workload
[[goal]]
figure = "bench_box_interval_cycles"
max = 600

# Outline at the specification's starting utilization of 50% at the top: the spine holds
# the top's memories plus its scan-inserted standard cells / 0.50, and with four partitions
# at 54% the 4:1 strip's die is 5,673 x 1,418 um, 8.047 mm2. The bound adds 0.6% for
# rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 8100000

# Power on the workload, 13.0% below the 158.6 mW of release 1.4's base. The top's figure takes each
# engine at its own run's power, so this is four engines at 30.0 mW and 18.0 mW for the top's own cells.
[[goal]]
figure = "power_mw"
max = 138.0
