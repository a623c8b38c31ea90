# Repair of the top after placement

source flow/load.tcl
load_stage 6_gpl_again

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Buffer the long wires across the spine with a margin on slew and load, because the result merge
# and the line store drive buses over a millimetre, where a driver at its slew limit loses a
# nanosecond
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

save_stage 7_resize
