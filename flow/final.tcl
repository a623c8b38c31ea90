# Final database, netlist and extracted timing

set ::clock_tree_built 1
source flow/load.tcl
set stage $::env(FLOW_FINAL_STAGE)
load_stage $stage

# Write the layout before extraction, which drops the router's patches
check_placement
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
puts "Wrote $results/final.odb, final.def and final.v from $stage"

# Time the extracted layout at every loaded corner
extract_routed $results/final.spef
read_extracted $results/final.spef

set summary [open $reports/final.timing.txt w]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/final.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.drv.txt
report_clock_skew > $reports/final.skew.txt
puts [format "Final: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
