# Timing view of one corner

set ::clock_tree_built 1
source flow/load.tcl
load_stage final
read_spef $results/final.spef

set corner $::env(FLOW_CORNERS)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(FLOW_VIEW)
puts "Wrote $::env(FLOW_VIEW) at the $corner corner"
