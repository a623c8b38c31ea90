# Timing view of the placed partition

source $::env(FLOW_SETTINGS)
set_thread_count $threads

foreach lef $::env(FLOW_ENGINE_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_ENGINE_LIBS) { read_liberty $lib }

# Time the placement with estimated wires and ideal clocks
puts "Loading $::env(FLOW_ENGINE_DB)"
read_db $::env(FLOW_ENGINE_DB)
read_sdc $::env(FLOW_ENGINE_SDC)
source $rc_script
estimate_parasitics -placement
report_wns
report_tns

# Write the view of the slow corner only, so that no other corner's delays leak into it
write_timing_model -library_name ${engine_master}_slow -cell_name $engine_master $::env(FLOW_ENGINE_VIEW)
puts "Wrote $::env(FLOW_ENGINE_VIEW)"
