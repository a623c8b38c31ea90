# Timing at the slow corner

source flow/load.tcl
load_stage $::env(FLOW_REPORT_STAGE)
set stage $::env(FLOW_REPORT_STAGE)

set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set summary [open $reports/$stage.timing.txt w]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $summary
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/$stage.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.txt
puts "Wrote $reports/$stage.timing.txt and $reports/$stage.paths.txt"
