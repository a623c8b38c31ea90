# Trial global route of a placed stage

source flow/load.tcl
set stage $::env(FLOW_REPORT_STAGE)
load_stage $stage

# Route as the global-route stage will, and keep whatever overflow is left
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/route_$stage.congestion.rpt -verbose

puts "Wrote $reports/route_$stage.congestion.rpt"
