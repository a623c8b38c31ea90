# Repair after placement

source flow/load.tcl
load_stage 6_gpl_again

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Buffer the scan enable and the other wide nets, then fix slew and load
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

save_stage 7_resize
