# Repair after the clock tree

# Read the constraints as for a built tree, so that the port budgets follow it
set ::clock_tree_built 1
source flow/load.tcl
load_stage 9_cts

estimate_parasitics -placement
puts [format "Before repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup, then hold with a margin for the memories' inputs
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "After repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 10_repair
