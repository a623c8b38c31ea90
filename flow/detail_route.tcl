# Detailed route

set ::clock_tree_built 1
source flow/load.tcl
load_stage 11_grt

detailed_route -output_drc $reports/12_drt.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $reports/12_drt.antenna.txt

save_stage 12_drt
