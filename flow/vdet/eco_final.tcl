# Final layout of the metal-only change

set ::clock_tree_built 1
source flow/load.tcl
read_def $results/3_route.def
puts "Read $results/3_route.def"
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
source $::rc_script
set_dont_use $::dont_use
run_hook after_load

# Routed nets, and the nets that the routing run left free to move
set route_nets {}
set channel [open $results/route_nets.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] in {full branch}} { lappend route_nets [lindex $line 1] }
}
close $channel
set channel [open $results/route_free.txt]
foreach name [split [read -nonewline $channel] "\n"] {
  if {$name ni {"" "*"}} { lappend route_nets $name }
}
close $channel

# Check the placement and the antennas of the routed nets
check_placement
set antenna_nets 0
foreach name $route_nets {
  set violations [check_antennas -net $name -report_file $reports/eco_antenna.txt]
  if {$violations > 0} {
    puts "Antenna violation on $name"
    incr antenna_nets
  }
}
puts "Routed nets: [llength $route_nets], antenna violations on $antenna_nets"

# Write the layout before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
puts "Wrote $results/final.odb, final.def and final.v"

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
puts [format "Final: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
if {$antenna_nets > 0} { error "Antenna violations on $antenna_nets routed nets" }
