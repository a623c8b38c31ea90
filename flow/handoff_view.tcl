# Hand-off timing view of one corner

set ::clock_tree_built 1
source flow/load.tcl
set corner $::env(FLOW_CORNERS)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set view $::env(HANDOFF_VIEW)

# Read the layout and the corner's parasitics ahead of the constraints, as sign-off does
puts "Loading $database"
read_db $database
read_spef $spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
run_hook after_load

write_timing_model -library_name ${design}_$corner -cell_name $design $view
puts "Handoff: wrote $view at the $corner corner from $database, $spef and $sdc_file"
